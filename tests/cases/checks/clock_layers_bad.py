# ONE LEAF DRIVER MOVED, ITS NET ON A LOW LAYER
# The block read into memory is edited and never written. The first clock buffer that drives flip-flops moves
# 1 mm along x, towards the die's wider side, and its net is laid again as one path on Metal1, below the
# partition's signal layers (on Metal2 at the top, whose leaf nets may take it).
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

# ONE TREE NET ON A LOW LAYER
# The first clock net that reaches only clock buffers is laid again as one path below the level's clock layers.
tree_layer_name = "Metal1" if level == "carrier_equalizer" else "Metal4"
tree_layer = block.getTech().findLayer(tree_layer_name)
for tree_inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if not tree_inst.getMaster().getName().startswith("sg13g2_buf"):
        continue
    tree_output = tree_inst.findITerm("X")
    tree_net = tree_output.getNet() if tree_output else None
    if tree_net is None or tree_net.getSigType() != "CLOCK" or tree_net.getWire() is None:
        continue
    tree_loads = [iterm for iterm in tree_net.getITerms() if iterm.isInputSignal()]
    if tree_loads and all(iterm.getMTerm().getName() == "A" and iterm.getInst().getMaster().getName().startswith("sg13g2_buf")
                          for iterm in tree_loads):
        break
start = tree_output.getBBox()
end = tree_loads[0].getBBox()
odb.dbWire_destroy(tree_net.getWire())
wire = odb.dbWire_create(tree_net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(tree_layer, "ROUTED")
encoder.addPoint(start.xCenter(), start.yCenter())
encoder.addPoint(end.xCenter(), start.yCenter())
encoder.addPoint(end.xCenter(), end.yCenter())
encoder.end()
print(f"case  {tree_net.getName()} laid on {tree_layer_name}")
