# 16-line part, 160 MHz grade: the same top and outline as release 1.3

export PART_DESIGN = design_f160.json
export PART_TOP = dmt_encoder
export PART_DEFINES = -DDMT_GRADE_MHZ=160

# compute clock, ns
export CLOCK_PERIOD = 6.25

# Release 1.3's outline, so that the chip takes either grade: core
# 1,615.68 x 1,077.30 um inside a die of 1,646.40 x 1,107.54 um.
export CORE_AREA = 15.36 15.12 1631.04 1092.42
export DIE_AREA = 0 0 1646.40 1107.54

# Macro column, from the north edge down (flow/plan.tcl), at release 1.3's
# 0.3 of the width. The north pins and the TopMetal1 straps' ends follow
# the column, and at 0.33 they moved off release 1.3's places (run 39:
# clk 24 um east, two straps 0.41 um shorter), which the drop-in forbids.
# The trial at 0.33 also gave no better balance: the placer put the added
# width to the lanes, and the west side stayed 51% full (run 37).
export COLUMN_FRACTION = 0.3
export NORTH_BAND = 150.0
export CHANNEL = 110.0
export LOWER_CHANNEL = 110.0
export BACK_GAP = 40.0

# Spares take about 2% of the placed cell area that the grade is expected
# to reach with the clock tree and repair.
export SPARE_AREA_BASIS = 560000

# Spare clusters stand within half the wire that a spare NAND2 drives in an
# eighth of the period at the slow corner (derived in flow/spares.tcl), so
# that a patch runs out to a cluster and back.
export SPARE_REACH = 196

# Release that this flow builds, whose GDS digest make check-release holds
export PART_RELEASE = 1_5

# Hold the macros' read data nets from the timing-driven placer's repair,
# which buffered one of them in run 57. The 140 MHz parts keep about 0.9 ns
# there, and their placers have not buffered these nets; capture_place.tcl
# stops every part's flow if one does.
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/macro_outputs.tcl
