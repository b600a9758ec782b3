# LOOSE SPARES IN THE PARTITION
# The block read into memory is edited and never written. One spare gate loses dont_touch, one spare
# flip-flop is only PLACED, and the tie net of one group no longer has dont_touch.
if level == "carrier_equalizer":
    block.findInst("spare_0_0").setDoNotTouch(False)
    block.findInst("spare_1_12").setPlacementStatus("PLACED")
    block.findNet("spare_2_tie0_net").setDoNotTouch(False)
    print("case  spare_0_0 without dont_touch, spare_1_12 PLACED, spare_2_tie0_net without dont_touch")
