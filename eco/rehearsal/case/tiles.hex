// written by eco/rehearsal/generate.py, {signed, surface address[39:0]} a tile
02c81950d00
04d02b1a000
07c6fa11c00
1d86f119300
