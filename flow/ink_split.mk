# Block settings by stage, passed to the scripts without the level's name

# Floorplan: two rows of four engines around the spine, the engines EDGE from the die's edge
ink_split_SPINE_HEIGHT = 32
ink_split_CHANNEL = 12
ink_split_EDGE = 5
ink_split_CORE_MARGIN = 1.08
ink_split_MACRO_HALO = 2.0
ink_split_TAP_DISTANCE = 25

# Power grid: M6 and M7 straps in groups of free tracks, a group of each net every so many tracks
ink_split_M6_STRAP_TRACKS = 40
ink_split_M7_STRAP_TRACKS = 32
ink_split_M5_STRAP_PITCH = 4.32

# Placement; SLVT cells at most this share in percent, at each level
ink_split_SLVT_SHARE = 28
ink_split_PLACE_DENSITY = 0.6
