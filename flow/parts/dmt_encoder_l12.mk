# 12-line part: three lanes, three banks

export PART_DESIGN = design_l12.json

# Trial core until RTL freeze: 54% of the trial placement, 399,360 um2 of
# placed cells and 339,289 um2 of macros.
export CORE_AREA = 15.36 15.12 1449.60 971.46
export DIE_AREA = 0 0 1464.96 986.58

# Macro column, from the north edge down (flow/plan.tcl)
export COLUMN_FRACTION = 0.32
export NORTH_BAND = 245.0
export CHANNEL = 110.0
export LOWER_CHANNEL = 80.0
export BACK_GAP = 40.0

# Spares take about 2% of the placed cell area.
export SPARE_AREA_BASIS = 430000
