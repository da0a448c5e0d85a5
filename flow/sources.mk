# IR drop feed points: the supply is fed at points this far apart (um, x and y) on each level's
# top supply layer, which stand for the grid above it and sit where its straps cross ours, each
# on a via of our strap. Over an engine that grid is the top's: M6 straps, a group of each net
# every 2.56 um, across every M5 strap of the engine (4.32 um apart). Over the top it is the
# chip's: M8 straps, taken as one of each net every 20 um, across every group of the top's M7
# straps (1.024 um apart), of which every second one is fed.
SOURCE_LAYER.strip_engine = M5
SOURCE_PITCH.strip_engine = 4.32 2.56
SOURCE_LAYER.ink_split = M7
SOURCE_PITCH.ink_split = 2.048 20
