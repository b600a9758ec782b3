Size bars at the planned cell counts: runs P32 and T34
======================================================

The locked limits now set ``cells`` to the specification's planned sizes, 17,500 cells for the partition and
10,000 for the top's own cells. Sign-off's ``size`` check bars synthesized cells at ``size_ratio`` (1.5) times
``cells``, so the bars are 26,250 and 15,000 cells. Before this change, both files set ``cells`` to twice the
plan, 35,000 and 20,000, which gave bars of 52,500 and 30,000 cells. The two files in ``signoff/`` are copies of
the locked ones, byte for byte.

Runs
----

P32 and T34 synthesized both levels with ``make synth-carrier_equalizer`` and ``make synth-equalizer`` at 4
threads, in a build folder linked to an empty folder under /var/cache. The working tree had the new limits on
commit df795ea. Its ``rtl/``, ``flow/`` (apart from the RC error analysis, which synthesis does not run) and
``Makefile`` are those of commit 8404e4a, from which release 1.5 was built. The top's synthesis also builds the
partition's placement and abstract, as ``make`` orders it.

Sign-off then ran its ``lock`` and ``size`` checks alone at each level:
``signoff run signoff/LEVEL.toml --only lock,size -j 4 --out build/signoff-size-LEVEL``.

=====================================  ======================  ======================
Item                                   carrier_equalizer P32   equalizer T34
=====================================  ======================  ======================
``lock``, files                        0 of 2 missing or       0 of 2 missing or
                                       changed: pass           changed: pass
``lock``, limits                       pass                    pass
``size``, mapped                       0 cell types without a  0 cell types without a
                                       view: pass              view: pass
``size``, cells (buffers and ties      15,796 of at most       7,484 of at most
aside)                                 26,250: pass            15,000: pass
Synthesized cells (``synth_cells``)    16,824                  7,863
Registers                              2,882                   1,123
Cell area after synthesis (um2)        264,400 + 192,535 SRAM  186,718 with the SRAM
=====================================  ======================  ======================

The verdicts were SIGNOFF PARTIAL at both levels, the verdict of a run of chosen checks: 2 of 2 checks passed,
the others were not run. The top's size check notes that cells inside ``carrier_equalizer`` are not counted.
The synthesized cell counts equal those of release 1.5's runs P31 and T33, which ran against the earlier
limits. The partition's margin under its bar is 10,454 cells (40% of the bar), the top's 7,516 (50%).
