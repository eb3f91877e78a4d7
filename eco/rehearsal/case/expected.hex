// written by eco/rehearsal/generate.py, block b of the tile sent n-th on line n*16+b, changed model
bb11ce12ee11ef022f86110c3bf5aec7
a622b4746af2e203311459169ec43322
9aa5bfed90405cb5fd6418e2acdb887a
d71d4b71349722c9eb41022c7cd3777a
ddede2e4c2d8fed9ffffc5cc895f489d
dbefb1b61e82d6025528a663288d8dce
1a934157bcc0d55d6f33d5c2de5a1af2
924b128a254f12fdf96d2136846cd931
0e4318f272a9609620842c167ee185b2
fa9f87f500837cedb74d0fbe90628695
61dafd28fbfd43d130ac0c0b63a007a0
b69def5c45279e7989875fe0af60c7f2
6dfd2b4e458cdef6088761e44ac5cc32
dbedb7c49e062104821de0107ec31872
6106cb36be9dc8a140e8923261c2b392
0213fc93e77e0008c1149201126889d2
b196fcb5b8b27c9fab9b02d95b9b5639
526a6e969a3e8f428baab4aa4d53bcfe
4fda995a764ad1ccd3249b152d4aaabe
ce585331cd6a2bc98c1aaca4ccb3d4be
dbd144b6b1312ace6fab6aac4ef19bfe
8ed8e6a54e4f933893046cf2af8b62de
92e49e79e73fd784b384c3028ea4b951
9a56b0cd84daeaccf03cc71d2e6b8abe
e49ad2da3a55cccccfa4cacc36ee2abe
dc8eb72ccde6e358164d154096621885
a356c4e4d09d31ab0e340aa2c192e49e
2e551cf5944a8f30ca2284adc6b1d4fe
52975ea3ab32b0ee177c7f1a8d233955
95b71eaed1cb8a4ad2ec2b3c30ec1ade
a571269c4e8e0cca33c4a72c34ecaabe
96cd194d35ae6b48d0b4cb1d28ea8ade
b5ae592476eaef41227ca9103611898e
9ca9cb635639b0d12738ba3892211190
b5adc92376daef430278cb105410086e
9ca9cb635639b0d126b8ba38ce1e8f50
b5ae492b76eaef41227ccb102e1509ae
9ca9cb635639b0d126b8b838822891d0
b6add92376eaef4101f8a9104c14088e
9ca9cb635639b0d126b8b838bc260f90
b58dc92376eaef410278a910261909ce
dca9cb635639b0d126c0da38722f9210
b5adc92476eaef41227ccb10421788ae
9ca9cb635639b0d126c0da38ac2d0fd0
b5adc92376eaef4101f8cb101e1c89ee
9ca9cb635639b0d126c0da3860371250
b5ae492c76eaef41227ca9103a1b88ce
9ca9cb635639b09116c4da389c349010
ba3b276275a6a40b63b9222364dff18e
9ca9cb635639b192539cf23772e330ae
b23b1aadabaa7ff8e3c1442b76e6b06e
9c89cb635639b1506390d2378ceaaf2e
ba3b251a51a6b44b7345422754e2722e
9ca9cb635639b110739cf42f60e5b16e
b23b1b8da99a7ff8e3c1242b64e9b10e
dcadcb635639b1d26418f4377aed2fce
b63b256351aab4cb7345442f42e4f2ce
9ca9cb635239b110739cf2374ee8b20e
ba3b271a51a6a40b63c142235cec714e
9ca9cb63563db1d26418f43768efb06e
d63b238da99a7ff8e341242b26e7b3ee
dcadcb635639b1d26398f4373ceb32ae
ba3b276271a6a40b63b922234aef71ee
9ca9cb635639b1506418f22f56f2b12e
