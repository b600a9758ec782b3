Repair on the routed database (T6)
==================================

Run T5 missed sign-off on two items, both on nets that the flow had judged by its estimate::

    fail setup/func/slow_1p08V_125C: -0.11273 ns (at least 0), u_register_file/address[5]$_DFFE_PP_/Q to
         u_register_file/read_data[1]$_DFFE_PP_/D; 2 of 2527 endpoints miss, by 0.1291 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_mse_monitor2/error_i[3]$_DFF_P_/D 2.708 ns (at most 2.507)

A scripted stage now repairs the routed database against its own extraction, as the flow variant ``eco``
(``make eco-LEVEL``):

1. ``eco_parasitics.tcl`` extracts ``5_route.odb`` with OpenRCX, the flow's rules and the kit's cut
   resistance, and writes one SPEF for each corner, the capacitance unit scaled 1.12 at slow and 0.88 at fast
   as sign-off scales it.
2. ``eco.tcl`` reads those SPEFs, runs ``repair_design``, then ``repair_timing`` for setup and hold without
   pin swaps or buffer removal, legalizes with every earlier cell locked, removes the wires of each net whose
   pins changed and routes them again, then places fill and connects supplies.
3. The flow's own finish and GDS steps, and a second extraction of the result.

On T5 the first step read exactly sign-off's figures: setup -0.113 ns and TNS -0.129 ns. The repair added five
buffers on three nets and upsized two gates on the register file's read path.

The first attempt opened five nets, which sign-off's routing check found::

    fail opens: 5 of 10505 signal nets open: net2159 (u_register_file/fanout1066/A on Metal1 at
         788.643 134.395 um does not reach u_register_file/fanout1065/A), ...

The incremental global route had been started after the repair, so the new nets had no guides, and detailed
routing reported no violations on what it did route. The global router now follows the edits from before the
repair, and the stage fails when any net is left unrouted. Extraction in the same session also altered the
wires that the detailed router read back (DRT-1010, non-orthogonal wires on 18 nets at pins), which is why the
extraction runs in a session of its own.

After the second attempt, the extraction of the result read setup +0.247 ns and hold +0.074 ns. T6 itself
was not signed off, because the rebuilt levels (P8, T7) replace it.
