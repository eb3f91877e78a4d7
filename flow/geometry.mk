# shared by the tile and the top: die height, the monitor keep-out in tile coordinates and the
# band of M6 tracks that carries the top's clock trunk over every tile
export DIE_HEIGHT = 140.4
export CORE_MARGIN = 1.08
export KEEPOUT_SIZE = 20
export KEEPOUT_X = 2.16
export CLOCK_BAND_Y = 70.2
export CLOCK_BAND_HEIGHT = 2.56
