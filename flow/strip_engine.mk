# Strip engine settings by stage, passed to the scripts without the level's name

# Floorplan: the outline follows from the synthesized area; height over width from the top's
# two rows of four engines
strip_engine_UTILIZATION = 0.62
strip_engine_ASPECT = 1.32
strip_engine_CORE_MARGIN = 1.08
strip_engine_MACRO_HALO = 2.0
strip_engine_BACK_GAP = 2.0
strip_engine_TAP_DISTANCE = 25

# Power grid
strip_engine_STRAP_PITCH = 4.32

# Placement; SLVT cells at most this share in percent, at each level
strip_engine_SLVT_SHARE = 28
strip_engine_PLACE_DENSITY = 0.72
