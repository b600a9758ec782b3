# ONE LEAF DRIVER MOVED, ITS NET ON A LOW LAYER
# The block read into memory is edited and never written. The first clock buffer that drives flip-flops moves
# 1 mm along x, towards the die's wider side, and its net is laid again as one path on the layer below the
# level's clock layers.
dbu = block.getDbUnitsPerMicron()
layer_name = "Metal1" if level == "carrier_equalizer" else "Metal2"
layer = block.getTech().findLayer(layer_name)

for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if not inst.getMaster().getName().startswith("sg13g2_buf"):
        continue
    output = inst.findITerm("X")
    net = output.getNet() if output else None
    if net is None or net.getSigType() != "CLOCK":
        continue
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() == "CLK"]
    if sinks:
        break

die = block.getDieArea()
x, y = inst.getLocation()
step = 1000 * dbu if die.xMax() - x > x - die.xMin() else -1000 * dbu
inst.setLocation(x + step, y)

driver = output.getBBox()
sink = sinks[0].getBBox()
odb.dbWire_destroy(net.getWire())
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(driver.xCenter(), driver.yCenter())
encoder.addPoint(sink.xCenter(), driver.yCenter())
encoder.addPoint(sink.xCenter(), sink.yCenter())
encoder.end()
print(f"case  {inst.getName()} moved {step // dbu} um in x, {net.getName()} laid on {layer_name}")
