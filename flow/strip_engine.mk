# Strip engine settings by stage, passed to the scripts without the level's name

# Floorplan: the outline follows from the synthesized area; height over width from the top's
# two rows of four engines; margin, memory halo, back gap and the strip above the memory
# columns in um
strip_engine_UTILIZATION = 0.62
strip_engine_ASPECT = 1.32
strip_engine_CORE_MARGIN = 1.08
strip_engine_MACRO_HALO = 2.0
strip_engine_BACK_GAP = 2.0
strip_engine_TOP_CHANNEL = 2.4
strip_engine_TAP_DISTANCE = 25
# Memory channel widths (even, or by the signal pins that face each channel), and a band below
# each channel's mouth: its height in um (0 for none) and its cell density in percent. The strip
# above the columns carries the error-line memories' shared write data; with 0.912 um, even
# channels and no band (release 1.1) global route had 296 edges over the adjusted capacity,
# with 2.4 um, channels by pins and bands of 6 um it has 1 to 3 (run record "Engine margin").
strip_engine_CHANNEL_WIDTHS = pins
strip_engine_FOOT_HEIGHT = 6
strip_engine_FOOT_DENSITY = 50

# Power grid: a pair of M5 straps each pitch, which the floorplan keeps off the memories' pin edges
strip_engine_STRAP_PITCH = 4.32
strip_engine_STRAP_OFFSET = 1.0
strip_engine_STRAP_WIDTH = 0.12
strip_engine_STRAP_SPACING = 0.072

# Placement; SLVT cells at most this share in percent, at each level
strip_engine_SLVT_SHARE = 28
strip_engine_PLACE_DENSITY = 0.72
# Draw of the placer: with the flow as it stands, draws 1 to 3 gave +32.0, +32.0 and +45.2 ps in
# the flow and the third +51.8 ps in sign-off (run record "Engine margin", section Candidate)
strip_engine_PLACE_SEED = 3
strip_engine_PLACE_NET_WEIGHT = 5
strip_engine_PLACE_CRITICAL_NETS = 10

# Clock tree, route and ECO: slack kept in hand at both corners (ps), global-route capacity held
# back on the signal layers, slew limit kept in hand (percent), longest unbuffered wire ahead of
# routing (um, 0 for none), most ECO rounds, how near the slew limit the ECO upsizes a driver
# (percent), the hold slack that the rounds keep (ps), and whether limits are repaired again on
# the routes.
# Hold keeps 20 ps: sign-off's extraction read a memory input's hold 10 ps worse than the flow's.
# The ECO keeps as much, since with 12 ps the memories' write data came out at +17.3 ps in sign-off.
strip_engine_SETUP_MARGIN = 10
strip_engine_HOLD_MARGIN = 20
strip_engine_ROUTE_ADJUSTMENT = 0.10
# Repair on the global routes without SLVT first, as after the clock tree (1), or with every
# flavour at once (0, release 1.1)
strip_engine_ROUTE_SLVT_FIRST = 1
strip_engine_SLEW_MARGIN = 20
strip_engine_MAX_WIRE_LENGTH = 0
strip_engine_ECO_ROUNDS = 5
strip_engine_ECO_SLEW_CHECK = 2
strip_engine_ECO_HOLD_MARGIN = 20
strip_engine_ROUTED_LIMITS = 1

# Detailed route of the clock nets above the leaf nets on M4 and M5 before the other nets (see
# flow/route.tcl). Routed with the rest, one trunk net of the new floorplan took a jog on M3 in
# mid-route, which the DFM report counts against the clock layers.
strip_engine_CLOCK_FIRST = 1


# Lane regions, tried for release 1.2 and not kept (run record "Lanes and
# memory channels", section Lane regions): the units' columns from west
# to east below the memories (lane0 lane1 line lane2 lane3, or lane0+lane1 for one column of two),
# or none; the members of a region, every cell of its unit (all) or only the registers that keep
# its name; and the growth of a region's cell area from synthesis to routing, 1.25 times in
# release 1.1 (3,393.9 um2 after synthesis, 4,245.0 um2 routed)
strip_engine_LANE_ARRANGEMENT = none
strip_engine_LANE_MEMBERS = all
strip_engine_LANE_GROWTH = 1.25
