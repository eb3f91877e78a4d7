# shared by the tile and the top: die height, the monitor keep-out in tile coordinates and the
# band of M6 tracks that carries the top's clock trunk over every tile. The height (652 rows of
# 0.27 um) gives the tile its final utilization at about 74 um wide (specification, Floorplan).
export DIE_HEIGHT = 176.04
export CORE_MARGIN = 1.08
export KEEPOUT_SIZE = 20
export KEEPOUT_X = 2.16
export CLOCK_BAND_Y = 88.02
export CLOCK_BAND_HEIGHT = 2.56
# Cores are sized for the final layout: the synthesized cell area times the growth to the final
# layout that the last build measured (FINAL_AREA_GROWTH in each level's settings), times a margin
# for the next build's growth, at the level's utilization target.
export AREA_MARGIN = 1.03
