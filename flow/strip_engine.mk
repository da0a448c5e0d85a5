# Strip engine settings by stage, passed to the scripts without the level's name

# Floorplan: the outline follows from the synthesized area; height over width from the top's
# two rows of four engines; margin, memory halo, back gap and the strip above the memory
# columns in um
strip_engine_UTILIZATION = 0.62
strip_engine_ASPECT = 1.32
strip_engine_CORE_MARGIN = 1.08
strip_engine_MACRO_HALO = 2.0
strip_engine_BACK_GAP = 2.0
strip_engine_TOP_CHANNEL = 0.912
strip_engine_TAP_DISTANCE = 25

# Power grid: a pair of M5 straps each pitch, which the floorplan keeps off the memories' pin edges
strip_engine_STRAP_PITCH = 4.32
strip_engine_STRAP_OFFSET = 1.0
strip_engine_STRAP_WIDTH = 0.12
strip_engine_STRAP_SPACING = 0.072

# Placement; SLVT cells at most this share in percent, at each level
strip_engine_SLVT_SHARE = 28
strip_engine_PLACE_DENSITY = 0.72

# Clock tree, route and ECO: slack kept in hand at both corners (ps), global-route capacity held
# back on the signal layers, slew limit kept in hand (percent), longest unbuffered wire ahead of
# routing (um, 0 for none), most ECO rounds, how near the slew limit the ECO upsizes a driver
# (percent), the hold slack that the rounds keep (ps), and whether limits are repaired again on
# the routes.
# Hold keeps 20 ps: sign-off's extraction read a memory input's hold 10 ps worse than the flow's.
strip_engine_SETUP_MARGIN = 10
strip_engine_HOLD_MARGIN = 20
strip_engine_ROUTE_ADJUSTMENT = 0.10
strip_engine_SLEW_MARGIN = 20
strip_engine_MAX_WIRE_LENGTH = 0
strip_engine_ECO_ROUNDS = 5
strip_engine_ECO_SLEW_CHECK = 2
strip_engine_ECO_HOLD_MARGIN = 12
strip_engine_ROUTED_LIMITS = 1
