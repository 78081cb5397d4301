# 12-line part: three lanes, three banks

export PART_DESIGN = design_l12.json
export PART_TOP = dmt_encoder_l12
export PART_DEFINES =

# compute clock, ns
export CLOCK_PERIOD = 7.142

# Core set at RTL freeze from 54% utilization by placed cells and macros:
# 399,135 um2 of cells (the frozen netlist at placement) and 339,289 um2 of
# macros need 1,367,452 um2, and the nearest 1.5:1 rectangle on whole rows
# and Metal2 tracks is 1,434.24 x 956.34 um (253 rows), at 53.8%.
export CORE_AREA = 15.36 15.12 1449.60 971.46
export DIE_AREA = 0 0 1464.96 986.58

# Macro column, from the north edge down (flow/plan.tcl). The trial
# placements put 196,000 um2 of cells west of the column, mostly the lanes,
# and 69,000 um2 east of it, mostly the read side. At 0.32 of the width
# the two sides are filled to 45% and 38%, against 44% and 31% at 0.27.
# Channel wires cross on Metal3 and Metal5 (0.42 um tracks, 50% and 15%
# held in reserve). The lower channel's 72 um between the keep-outs give
# 86 and 146 tracks for the 100 nets that cross it in the routed trial, the
# upper channel's 102 um 122 and 207 tracks for 179 nets. The north band
# takes the rest of the height, so that the column stands on the core's
# south edge: a pocket under bank 2, whose pins face north, would have no
# pin access.
export COLUMN_FRACTION = 0.32
export NORTH_BAND = 245.0
export CHANNEL = 110.0
export LOWER_CHANNEL = 80.0
export BACK_GAP = 40.0

# Spares take about 2% of the placed cell area that the part is expected to
# reach with the clock tree and repair.
export SPARE_AREA_BASIS = 430000

# Spare clusters stand within half the wire that a spare NAND2 drives in an
# eighth of the period at the slow corner (derived in flow/spares.tcl), so
# that a patch runs out to a cluster and back.
export SPARE_REACH = 233

# Release that this flow builds, whose GDS digest make check-release holds
export PART_RELEASE = 1_4
