# Outline sizes shared by the lane and the top (derived in the specification, section Floorplan)

# lane strip: 52% standard-cell utilization below the macro row (flow/outline.py)
export CSC_LANE_WIDTH = 1720.32
export CSC_LANE_HEIGHT = 529.20

# lower leg of the top: south margin, four lanes, three channels, north margin
export CSC_WEST_COLUMN = 160.32
export CSC_EAST_COLUMN = 160.32
export CSC_SOUTH_MARGIN = 60.48
export CSC_CHANNEL = 30.24
export CSC_NORTH_MARGIN = 34.02
