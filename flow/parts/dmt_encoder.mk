# 16-line part: four lanes, four banks

export PART_DESIGN = design.json
export PART_TOP = dmt_encoder
export PART_DEFINES =

# compute clock, ns
export CLOCK_PERIOD = 7.142

# Core set at RTL freeze from 54% utilization by placed cells and macros:
# 502,906 um2 of cells (run 03) and 435,556 um2 of macros need 1,737,900 um2,
# a 1.5:1 rectangle of 1,615.7 x 1,077.3 um (285 rows of 3.78 um), with its
# corner on the Metal2 and Metal3 track grids. The margin holds the pins.
export CORE_AREA = 15.36 15.12 1631.04 1092.42
export DIE_AREA = 0 0 1646.40 1107.54

# Macro column, from the north edge down (flow/plan.tcl)
export COLUMN_FRACTION = 0.3
export NORTH_BAND = 150.0
export CHANNEL = 110.0
export LOWER_CHANNEL = 110.0
export BACK_GAP = 40.0

# Spares take about 2% of the placed cell area of release 1.1.
export SPARE_AREA_BASIS = 554747

# Spare clusters stand within half the wire that a spare NAND2 drives in an
# eighth of the period at the slow corner (derived in flow/spares.tcl), so
# that a patch runs out to a cluster and back.
export SPARE_REACH = 233

# Release that this flow builds, whose GDS digest make check-release holds
export PART_RELEASE = 1_7
