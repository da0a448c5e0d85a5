# Block settings by stage, passed to the scripts without the level's name

# Floorplan: two rows of four engines around the spine, the engines EDGE from the die's edge
ink_split_SPINE_HEIGHT = 32
ink_split_CHANNEL = 12
ink_split_EDGE = 5
ink_split_CORE_MARGIN = 1.08
ink_split_MACRO_HALO = 2.0
ink_split_TAP_DISTANCE = 25

# Bus corridor: length of the spine's southern half west of the middle channel that is kept free
# of cells in global placement (um, 0 for none as in release 1.1); 97 clears it from x 150 um
ink_split_CORRIDOR_LENGTH = 0

# Power grid: M6 and M7 straps on the free tracks between kept ones, a group of each net every
# so many tracks (a multiple of the kept tracks' step); V5 cut pitch across an M5 strap (um).
# M7 has a group every 16 tracks: with one every 32, the M7 straps between the chip's feed rows,
# 20 um apart, put the top alone at 1.54% of drop on VDD, and at 1.19% with 16.
ink_split_M6_STRAP_TRACKS = 40
ink_split_M7_STRAP_TRACKS = 16
ink_split_M5_STRAP_PITCH = 4.32
ink_split_V5_CUT_PITCH = 0.058

# Placement; SLVT cells at most this share in percent, at each level. At a density of 0.6 the
# register block and the drop merger pack the spine where the pixel buses of the eastern engines
# pass, and global route overflows there on M2 and M4 (201 edges in release 1.1); 0.45 spreads
# them (54 edges on the engine of the trials, for 6% more wire), but the top keeps 0.6. Of three
# draws of the placer on the new engine, the third gave the most setup slack (+78.2 ps against
# +48.4 and +55.8 ps in the flow) and 325 edges (run record "Engine margin", section Top).
ink_split_SLVT_SHARE = 28
ink_split_PLACE_DENSITY = 0.6
ink_split_PLACE_SEED = 3
ink_split_PLACE_NET_WEIGHT = 5
ink_split_PLACE_CRITICAL_NETS = 10

# Clock tree, route and ECO: slack kept in hand at both corners (ps), global-route capacity held
# back on the signal layers, slew limit kept in hand (percent), longest unbuffered wire ahead of
# routing (um, 0 for none), most ECO rounds, how near the slew limit the ECO upsizes a driver
# (percent), the hold slack that the rounds keep (ps), and whether limits are repaired again on
# the routes.
# Hold keeps 30 ps at the top: flat timing, with each engine's real tree in place of its view,
# read the scan port paths 13 ps worse than the top alone.
ink_split_SETUP_MARGIN = 10
ink_split_HOLD_MARGIN = 30
ink_split_ROUTE_ADJUSTMENT = 0.25
ink_split_ROUTE_SLVT_FIRST = 0
ink_split_SLEW_MARGIN = 20
ink_split_MAX_WIRE_LENGTH = 150
ink_split_ECO_ROUNDS = 3
ink_split_ECO_SLEW_CHECK = 5
ink_split_ECO_HOLD_MARGIN = 12

# A buffer in front of each engine's clock pin, after the tree (see flow/cts.tcl)
ink_split_ENGINE_CLOCK_BUFFER = BUFx4f_ASAP7_75t_R

# Fanout kept in hand at the clock tree stage, since the top's limits are not repaired on the
# routes: the scan enable net of 40 flops in the flow control routed to 0.366 ns of slew at SS in
# sign-off's extraction, against 0.32 allowed and under 0.26 on placement estimates.
ink_split_MAX_FANOUT = 20

# Detailed route of the clock nets above the leaf nets on M6 and M7 before the other nets (see
# flow/route.tcl)
ink_split_CLOCK_FIRST = 1

# Not at the top: on the routes, the router's repair of limits also buffers thousands of nets
# into and over the engines for sharper edges, which no limit asks for, and the spine is then
# left with routing violations
ink_split_ROUTED_LIMITS = 0
