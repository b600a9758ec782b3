# TopMetal2 spacing beside wide lines: the kit's rule TM2.bR as its rule table states it. TopMetal2 lines at
# least one of which is wider than 5.0 um, and which run side by side for more than 50.0 um, stand at least
# 5.0 um apart. The lines wider than 5.0 um are those that survive shrinking by 2.5 um and growing back, as in
# the kit's deck. The kit's deck measures the same separation with shielding, so that two wide lines facing
# each other shield each other and pass at any distance; here the separation is transparent.
#   klayout -b -r tm2_spacing.drc -rd input=GDS -rd topcell=CELL -rd report=FILE.lyrdb
source($input, $topcell)
report("TopMetal2 spacing beside wide lines", $report)
deep
topmetal2 = polygons(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent).output("TM2.bR",
  "TM2.bR: min. space of TopMetal2 lines if at least one line is wider than 5.0 um and the parallel run is more than 50.0 um: 5.0 um")
