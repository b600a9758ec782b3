# TWO SPARE GROUPS REMOVED
# The block read into memory is edited and never written. The two spare groups nearest the centre of the
# placed logic are destroyed with their tie nets, which leaves the cells around them beyond the reach. The
# database refuses to destroy a dont_touch object or to disconnect a dont_touch net, so the flags are
# cleared first.
import re

groups = {}
logic = []
for inst in block.getInsts():
    box = inst.getBBox()
    point = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    match = re.fullmatch(r"spare_(\d+)_(tie)?\d+", inst.getName())
    if match:
        groups.setdefault(int(match.group(1)), []).append((inst, point))
    elif inst.isPlaced() and not inst.getMaster().isBlock():
        logic.append(point)
middle = (sum(x for x, y in logic) / len(logic), sum(y for x, y in logic) / len(logic))


def offset(group):
    x = sum(point[0] for inst, point in groups[group]) / len(groups[group])
    y = sum(point[1] for inst, point in groups[group]) / len(groups[group])
    return abs(x - middle[0]) + abs(y - middle[1])


removed = sorted(groups, key=offset)[:2]
for group in removed:
    members = [inst for inst, point in groups[group]]
    nets = [block.findNet(f"{inst.getName()}_net") for inst in members if "tie" in inst.getName()]
    for item in members + nets:
        item.setDoNotTouch(False)
    for net in nets:
        odb.dbNet_destroy(net)
    for inst in members:
        odb.dbInst_destroy(inst)
print(f"case  spare groups {' and '.join(str(group) for group in removed)} removed")
