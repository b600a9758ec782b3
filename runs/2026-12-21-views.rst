Timing views and their read-back (V1)
=====================================

The top's timing models from run T9 gave ``clock_tree_path`` arcs at ``clk`` whose minimum exceeded the
maximum at typical and fast, so the modem top could not balance its clock from them. At typical::

    max rise  0.63053 ns   the wires and buffers up to u_carrier2/clk only
    min fall  0.63195 ns   the same up to u_carrier0/clk
    min rise  1.46476 ns   a flip-flop of the top's own
    max fall  1.66616 ns   a flip-flop of the top's own

Cause
-----

OpenROAD's ``write_timing_model`` chooses the earliest and latest clock sink with a hard block's internal
latency (its model's own ``clock_tree_path`` arcs) counted, and then writes only the delay up to that block's
clock pin. With 1.03954 ns of the partition's latency left out, the latest arrival at typical reads 0.631 ns
instead of 1.670 ns. The slow model was wrong in the same way without being inverted. A case of one flip-flop
and a hard block with 1.0 and 1.5 ns of internal latency shows it in OpenSTA alone (``make views-model-case``,
which fails while the writer keeps the fault)::

    FAIL  max_clock_tree_path rise 0.0701 ns, timer 1.5701 ns
    FAIL  rise minimum 0.1301 ns above maximum 0.0701 ns

The writer also leaves every SDC derate out of the arcs. The partition's typical model written with derates of
0.95 and 1.05 and with none are the same file.

Fix
---

Each corner's model is now written in OpenSTA from the level's netlist and that corner's SPEF. The top is read
flat, with the partition's netlist and extraction at each of its four instances, so the writer sees only real
sinks. The partition's models keep their arcs and lose the supply pins that they listed as inputs. Sign-off's
macro check at the top passes on them (11 of 11 items). The integration notes now say that the models carry no
derates.

Read-back
---------

The views check now reads every view as the modem top would: the LEF in OpenROAD with the kit's technology LEF
(every pin on its edge and layer, obstructions on every routing layer that the block uses) and each Liberty in
OpenSTA (every port with an arc or a constraint, the port budgets, and a clock insertion within 4.6 ns that
matches the views session's own report within 5 ps). Both figures come from the same timer, extraction and
libraries, so 5 ps is rounding, and a larger gap is a model fault.

On copies of the P9 and T9 databases the check passed 95 items on the partition and 102 on the top. Its bad
inputs fail on each new item (a pin on the wrong layer, Metal4 without an obstruction, a port without an arc,
an input over its budget, an insertion of 4.9 ns, a minimum above the maximum). Insertion from the fixed
models, without derates:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, rise (ns)
     - Typical, rise (ns)
     - Fast, rise (ns)
   * - partition ``clk``
     - 1.357 to 1.644
     - 0.863 to 1.040
     - 0.591 to 0.706
   * - top ``clk``
     - 2.312 to 2.621
     - 1.465 to 1.680
     - 1.010 to 1.152
   * - top ``reg_clk``
     - 1.432 to 1.716
     - 0.919 to 1.119
     - 0.644 to 0.791

Open
----

- The reference insertion comes from the same timer as the model, so the check finds a writer's fault but not
  a timer's. The obstruction check compares bounding boxes only.
- The 4.6 ns limit is checked on figures without derates. With 5% the top's latest slow arrival is about
  2.75 ns, and the flat clock check, which keeps the derates and the driver on the ``clk`` pin, reads 2.808 ns.
- The top's sign-off reads the partition's model, which has no derates, so paths inside a partition's ports get
  no OCV there. The flat timing check covers them.
- The release run's own views replace these figures in the integration notes.
