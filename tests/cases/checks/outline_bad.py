import odb

dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# A die 3% too tall, which also leaves the register port's pins below the north edge
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + int((die.yMax() - die.yMin()) * 1.03)))

# Carrier 3 moved 15 um south, so its channel to carrier 2 is about 25 um
carrier = block.findInst("u_carrier3")
carrier.setPlacementStatus("PLACED")
x, y = carrier.getLocation()
carrier.setLocation(x, y - 15 * dbu)


# One sample pin of carrier 1 moved among carrier 2's, and clk moved to the south-west corner
def move(name, dx, dy):
    for pin in block.findBTerm(name).getBPins():
        for box in list(pin.getBoxes()):
            layer, corners = box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            odb.dbBox.destroy(box)
            odb.dbBox_create(pin, layer, corners[0] + dx, corners[1] + dy, corners[2] + dx, corners[3] + dy)


sample = block.findBTerm("c1_in_valid").getBPins()[0].getBBox()
target = block.findBTerm("c2_in_i[0]").getBPins()[0].getBBox()
move("c1_in_valid", 0, target.yMin() - sample.yMin() - 2 * dbu)
clock = block.findBTerm("clk").getBPins()[0].getBBox()
move("clk", 20 * dbu - clock.xMin(), 0)
