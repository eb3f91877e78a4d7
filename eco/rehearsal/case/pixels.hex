// written by eco/rehearsal/generate.py, pix_data of tile n pixel m on line n*256+m
000021113d0354ab
000020ce3cbc54a8
0000268d3fae56ab
0000260f3f5e568c
0000334a17ca56ce
0000337817e956f3
0000335117cf56d4
000032ed17b9570f
00002a2458e520c2
000020135e781d83
000021a05e781dc6
00001fd75e781d79
00001e0e54945d33
00001e6c549d5d58
00001e59549b5d50
0000273c50b85b0b
0000212f3d2354ad
0000212b3d1e54ad
000026223f6a5691
000026143f61568e
0000335a17d556db
0000336117da56e0
0000336717dd56e5
000032e817975706
0000280f58c71f80
00001f7f5e781d6a
00001faa5e781d71
00001ede5e781d4f
00001dde54905d20
00001e1854955d37
0000280550ed5bd8
0000278a50cd5b5b
000021623d5854af
0000213b3d2f54ad
0000264d3f85569c
000025723efa5665
0000335317d056d5
0000335c17d656dd
0000335f17d956df
000032e4178056ff
000026de58b61ec7
0000209b5e781d9a
000020735e781d93
0000210f5e781dae
00001e4a549a5d4a
00001e5c549b5d51
0000279150ce5b61
0000289f51155c72
000021153d0754ac
000020ff3cf054ab
0000252a3ecc5653
000025213ec75651
0000334d17cc56d0
0000336c17e056e9
0000335f17d956df
000032ec17b2570e
000027d958c41f5f
000020df5e781da5
000020405e781d8b
000020f75e781da9
00001e81549f5d60
000028f3512c5cc8
0000274950bb5b19
000028f4512c5cc8
000042703c0440df
000041e63b163dd6
000041ea3b1d3deb
000042aa3c674222
0000621344c81ad1
0000620e44b71acf
000063e5455f1d0a
0000645f45c91da6
0000361557a1689d
00003590570c6620
000035de57636794
000039d95a4c5dee
00003dce41e74193
00003ce9405e3f26
00003f19441f4517
00003ef043db44aa
0000419b3a963c31
000041f43b2f3e25
000042023b483e78
000051ff3073312c
0000621544cd1ad2
0000641345881d46
0000643b45aa1d78
0000641b458e1d4f
0000357a56f465ba
0000352f56a06453
00003abb5b8f5f30
00003a275abb5e5d
00003f8444d8463b
00003d4841014027
00003f494472459b
0000369256d82f8c
000042843c25414c
000041983a903c1e
0000416a3a423b1f
0000516d2efe2ea1
0000626a45c51af9
0000643745a61d73
0000643c45ab1d7a
0000646945d11db3
000035fc57856823
00003a775b2f5ed0
00003a1a5aa95e4b
00003a7f5b395eda
00003f63449f45e1
00003ff34597476a
0000333c568a2dde
000031b856672d1a
000041783a5a3b6e
000042413bb33fd7
000051792f1c2ed5
0000521130a43180
000063fe45751d2a
0000644f45bb1d92
0000642145931d57
0000641345871d46
00003a705b255ec6
00003ac45b9c5f3d
00003aa35b6d5f0e
00003b365c3f5fe0
00003d9a418d4105
000032de56812daf
0000354f56ba2ee9
0000343c56a12e5e
00001ef75ee01652
00001ef15edd163f
00001f175ef216c8
00001f115eef16b2
000045a142bf30a2
000045ef439c32f8
000034242b9f29c1
000033812b552939
0000348664cb0784
000034ac64de0797
0000349e64d70790
0000349d64d6078f
00002a3d5d981ce4
000028d35d371cce
0000285d5d171cc7
000028a55d2b1ccb
00001efd5ee31668
00001ef65edf1650
00001f215ef716ec
00001efa5ee2165f
000045a342c330ae
000034892bcd2a14
000035ff2c762b4c
000035c82c5d2b1e
000034a064d80791
0000347664c3077d
0000349264d1078b
000035716574085b
0000290b5d461cd1
000029fd5d871ce0
000029ab5d711cdb
00002a2d5d941ce3
00001f0a5eea1696
00001eea5ed91624
00001f1f5ef616e6
00001e0761d71b64
000036512c9c2b90
000033892b59293f
000036692ca62ba4
0000350a2c072a80
0000349764d3078d
00003560655d0857
0000356d656e085a
00003561655f0857
0000297b5d641cd8
00002a395d971ce3
00002ab65db91ceb
000024445a971e89
00001ef75ee01653
00001f155ef016c1
00001d8761241aee
00001df561be1b53
000034362ba729cf
000035de2c672b30
0000370b2cf02c2b
000035ae2c512b08
0000356465620858
0000358c65970860
000035736575085b
000035886591085f
000028e25d3b1ccf
000025e55b8d1ea7
0000254f5b341e9c
000025705b481e9f
0000101140fe2e14
0000124741d82f43
0000102441052e1f
00000a8843562d09
000020cb42115fd3
00002081412e5fc6
0000208741405fc8
000020f8429d5fdc
000017d541a14d47
000017b540d34c00
000017e942204e10
000017fb42954eca
0000431666622608
0000439c67692624
00004386673e2620
000042bc65b025f6
0000105541182e39
00000ae743682d24
00000ad243642d1e
00000c2643a42d7f
0000207e41235fc6
000020c742065fd3
000020c9420a5fd3
000020ee427c5fda
00001cf83e8653ff
00001d1d3ed8541d
00001d2e3efd542a
00001ce13e5553ed
000043296688260c
0000431c666d260a
000042e165fa25fe
000042f566212601
00000cef43c92db8
00000af4436b2d28
00000b09436f2d2e
00000cda43c52db2
00001fa148565ea8
00001f3347ea5e9b
00001ecb47835e8e
00001ede47955e90
00001d0f3eb95411
00001ce83e6353f2
00001d013e9c5406
00001c793d6f5398
0000435866e32616
0000431066572607
000043296687260c
000043296688260c
00000cd143c42db0
00000c0e439f2d78
00000c1443a02d7a
00000a8d43572d0b
00001f6248185ea0
00001fa248575ea8
00001f84483a5ea4
00001f0f47c65e96
00001c6a3d4e538c
00001c823d8553a0
00001cdb3e4653e7
00001c7b3d73539a
0000458669a02810
0000450e69092799
000045a469c6282f
0000458f69ac281a
00002e76349f3229
000045ac39ef3442
000038a2457f3ebe
000048a336cf299e
000047ee30544300
0000494c45c02a10
00004776337f40f2
00004564296540eb
000033bf37232a93
00002d243d294233
000049b73aed2bab
00003bcb463e3a44
000032874bec4479
00002c4144112f12
0000296f47a74717
00002c894ad92d63
00002f9c3f903f5a
00002bcb402d46ab
0000486d2867356f
000044b22b872f91
000043f94b974ba8
00003dda2fb72d90
000040dc2b0e2cbd
000044262ef43b68
0000311438a13b1c
00002bab42c52dee
000049ad2901356b
00003db8393a41a0
00003fa830743e63
0000409a4713333f
00003d7f33e23612
0000366744744614
00003d4541353b2d
000042b84bd1463a
00003761454f3711
00003af13dbb2fbb
000033f72dc5314f
00003fe9321c308a
00003fb047354b88
00002f8f41da2d61
00004a0139774779
000043d22a5b33ab
00002b0234d43c1e
0000488d341a3e9c
00003ce037604513
00004b4d4a0734ad
0000458e4b703ff1
00002f2c32394973
000039603740302c
00003ae63fb5379d
00003e6f440d33fa
000040303c444a06
00002d9c29653265
0000332c3cb03b0f
000041d02bc43e26
00004b184be33732
00003e812a88445e
000032d228a34b1e
000031013a7d3519
00002fc532a2328e
000041b831c02dd6
0000422c2e4f3b4f
0000414e356846de
000046332a02285b
00004aa7457d3c22
00004be4451e29b0
00002f7d444e4b97
00003bec40bd3078
00003d2538282c51
0000411634b13290
0000414d3a8e3548
000028163c224b22
0000451b37993540
00002d813f994a74
000042774483426f
000049cc2f0844f5
00002ca72fc0402b
00002fc22ebe398e
00004bc642fa4268
00003bcc426d4b4d
00003d8f35293466
00003241295d3518
00002b2a2af5367b
0000455c2ee247a1
000034cc387c2f2d
00004a642be93f7f
000042643b4c3798
00002d913c6d3c44
00002fc02de130d7
00002d4c39de4858
000039912ff428bc
00002e0f483448d0
00002dd13c8743a0
0000325e43d5453f
0000422a4531449d
000048d93e0e340e
0000396d3adc43ee
000044c43aea298c
000035f537aa4a95
0000301640753031
00002ae03d8e4b78
000034643f9e49e5
0000336233794484
00004ac92abd34b0
0000326b2bc23b66
00002f233ef240a2
00003a8c46e64130
00004323389c40d4
00002d722dd42d1a
00003fc53e04297a
00003ce731942fc6
000039d237742a24
00002f6e2f2a2dbb
00002a0e373e49ac
00003d843f42348f
00003ccb48ba3222
00004a8430c63d2d
00003b1145923344
000037d53f6f2e14
00002df445b43a3b
00003248282d4306
000033c72e0a4356
000044822c473795
00004475383629e3
0000329d30843a8f
000036da37ed2e01
0000308249f128cc
00004a872d494aaa
000034f536ef31ee
00003d1c471f2a05
0000391b412831c4
000037bd4a812bb8
0000490e3ab44104
000041fd47274441
0000417d38cb3274
00002add3f8948a1
00003e9f41bc382f
000038643e0e4741
00003a8f2e1c2a1b
0000472731c84469
000042b62e954bf2
0000321f35393df1
00002c16421a2ea3
000031b6460930be
0000499d3e7b4b00
00004a083a5d4088
0000343a458f401f
000031773d984560
000035f236892b5a
0000489438762b23
000049f24b6f2f32
00002cfe46534086
0000366b48df2885
00003cd5356543f8
000035463ef24325
00003410379d401c
00003f173b364958
0000399831754772
000037df2a0a2f96
0000393a443e3b3a
00004a4547b84371
0000318c2e61473a
00002bf02b0e4387
000035372f363183
0000496e41f02b36
000044f42af64176
00003d9042424069
000049802cae369a
00003ac3349030e4
00003a2f4a702912
000044243abb452f
00004a3d40573d65
000028a73ad13ff1
00002ce4418e3ca5
000037cc40a928c5
000038df3d0a409e
0000339440ca3316
00003e1d283d4023
00002d55373d454f
00003e3e302146bd
0000486832b33132
0000492b306b2e9c
00004438305d41ec
000029da408c44bf
00002fed38972e87
0000426d28ff4529
00003b4d49aa2e7b
00003bcb3adf29e2
00003c8c284a2b2c
00002b55413b3084
000045313c942e43
00003e6d43f343bb
000041d9446f4681
00003dfa285746ec
0000351e32172f13
00003c863f843a89
000042e22f8d2baa
0000453d319940b4
0000487341982c41
0000339a47753197
0000422e30de3f45
0000336934bf2950
00004381457c3b2e
000036ab492335a7
00002f622fc24542
000048ce47b634af
0000440b2f16463a
000043ef3f2e3f86
00002a28381b3803
000041f037f23be2
0000446838702c35
0000397a377e4872
000045be41cc460c
00002f0248de2898
000034493ed02ce0
00003bd94404483c
0000303944a744f4
00004bfe3c2a3064
0000456f32c538d7
0000431633d13004
0000362f2e2b3e97
0000317e28b84238
000047632c5e44b1
000036cb47683d57
0000407140422a46
00002a4943323f90
00003ad831a72e9b
00003263310f45f5
000049a8389b31a0
000045a949572c4e
0000291d41d440e4
0000411b376336f3
000039cb44ca38e4
0000381045704142
000034873f6e476f
0000358738a6481c
00002aa92c5a2d21
0000287841c12df6
000040cf29d742fd
000049af2c6b2b2e
000044973d2539f4
000028613b4f3877
000033e534263b24
000039b73caa4074
00002f1f42c6451d
00002f32338e4791
000038c531ac4ba2
000032ca3ae44957
0000412b433b30dc
00003e342eee3482
000030b431e34984
00002bd545994781
00002c9f43d738dc
00003ae74afe2b62
00002ff647ed445b
00002cde4a4b35b2
00000771088c12e0
000007e20879129c
0000085308651258
000008c508521213
00000936083f11cf
000009a8082b118b
00000a1908181147
00000a8a08041102
00000afc07f110be
00000b6d07de107a
00000bdf07cb1035
00000c4f07b70ff1
00000cc107a40fad
00000d3207900f69
00000da4077d0f24
00000e15076a0ee0
0000073008ff12ef
000007a108ec12ab
0000081208d81267
0000088408c51222
000008f508b111df
00000967089e119a
000009d8088b1156
00000a4908771111
00000abb086410cd
00000b2c08501089
00000b9e083d1044
00000c0f082a1000
00000c8008160fbc
00000cf108030f78
00000d6307f00f33
00000dd407dd0eef
000006ef097212ff
00000760095f12ba
000007d2094b1276
0000084309381231
000008b4092411ee
00000926091111a9
0000099708fe1165
00000a0808ea1120
00000a7a08d710dc
00000aeb08c31098
00000b5d08b01053
00000bce089d100f
00000c3f08890fcb
00000cb008760f87
00000d2208620f42
00000d93084f0efe
000006ae09e5130e
0000071f09d112c9
0000079109be1285
0000080209ab1240
00000873099711fd
000008e5098411b8
0000095609701174
000009c8095d112f
00000a39094a10eb
00000aaa093610a7
00000b1c09231062
00000b8d090f101e
00000bff08fc0fda
00000c6f08e90f96
00000ce108d50f51
00000d5208c20f0d
0000066d0a57131d
000006df0a4412d8
000007500a301294
000007c10a1d124f
000008320a0a120b
000008a409f711c7
0000091509e31183
0000098709d0113f
000009f809bd10fa
00000a6909a910b6
00000adb09961071
00000b4c0982102d
00000bbe096f0fe9
00000c2f095c0fa5
00000ca009480f60
00000d1109350f1c
0000062c0aca132c
0000069e0ab712e7
0000070f0aa312a3
000007800a90125f
000007f20a7d121a
000008630a6911d6
000008d40a561192
000009460a42114e
000009b70a2f1109
00000a280a1c10c5
00000a9a0a081080
00000b0b09f5103c
00000b7d09e20ff8
00000bee09cf0fb4
00000c5f09bb0f6f
00000cd009a80f2b
000005ec0b3d133b
0000065d0b2a12f6
000006ce0b1612b2
0000073f0b03126e
000007b10aef1229
000008220adc11e5
000008930ac911a1
000009050ab5115d
000009760aa21118
000009e80a8f10d4
00000a590a7b108f
00000aca0a68104b
00000b3c0a541007
00000bad0a410fc3
00000c1e0a2e0f7f
00000c8f0a1a0f3a
000005ab0bb0134a
0000061c0b9d1305
0000068d0b8912c1
000006ff0b76127d
000007700b621238
000007e10b4f11f4
000008520b3c11b0
000008c40b28116c
000009350b151127
000009a70b0110e3
00000a180aee109f
00000a890adb105a
00000afb0ac71016
00000b6c0ab40fd2
00000bde0aa00f8e
00000c4f0a8d0f49
0000056a0c221359
000005db0c0f1314
0000064c0bfc12d0
000006be0be9128c
0000072f0bd51247
000007a00bc21203
000008110baf11bf
000008830b9b117b
000008f40b881136
000009660b7410f2
000009d70b6110ae
00000a480b4e1069
00000aba0b3a1025
00000b2b0b270fe1
00000b9d0b130f9d
00000c0e0b000f58
000005290c951368
0000059a0c821323
0000060b0c6f12df
0000067d0c5b129b
000006ee0c481256
0000075f0c341212
000007d10c2111ce
000008420c0e118a
000008b30bfb1145
000009250be71101
000009960bd410bd
00000a070bc01078
00000a790bad1034
00000aea0b9a0ff0
00000b5c0b860fac
00000bcd0b730f67
000004e80d081377
000005590cf51332
000005cb0ce112ee
0000063c0cce12aa
000006ad0cbb1265
0000071f0ca71221
000007900c9411dd
000008010c801199
000008720c6d1154
000008e40c5a1110
000009550c4610cc
000009c70c331087
00000a380c1f1043
00000aa90c0c0fff
00000b1b0bf90fbb
00000b8c0be60f76
000004a70d7b1386
000005180d681341
0000058a0d5412fd
000005fb0d4112b9
0000066c0d2e1274
000006de0d1a1230
0000074f0d0711ec
000007c00cf311a8
000008310ce01163
000008a30ccd111f
000009140cb910db
000009860ca61096
000009f70c921052
00000a680c7f100e
00000ada0c6c0fca
00000b4b0c580f85
000004660dee1395
000004d70ddb1350
000005490dc7130c
000005ba0db412c8
0000062b0da01283
0000069d0d8d123f
0000070e0d7a11fb
0000077f0d6611b7
000007f10d531172
000008620d3f112e
000008d30d2c10ea
000009450d1910a5
000009b60d051061
00000a270cf2101d
00000a990cdf0fd9
00000b0a0ccb0f94
000004250e6013a4
000004960e4d135f
000005080e3a131b
000005790e2612d7
000005eb0e131292
0000065c0e00124e
000006cd0ded120a
0000073f0dd911c6
000007b00dc61181
000008210db2113d
000008920d9f10f9
000009040d8c10b4
000009750d781070
000009e70d65102c
00000a580d510fe8
00000ac90d3e0fa3
000003e40ed313b3
000004550ec0136f
000004c70ead132a
000005380e9912e6
000005aa0e8612a1
0000061b0e72125d
0000068c0e5f1219
000006fe0e4c11d5
0000076f0e381190
000007e00e25114c
000008510e111108
000008c30dff10c3
000009340deb107f
000009a60dd8103b
00000a170dc40ff7
00000a880db10fb2
000003a30f4613c2
000004140f33137e
000004860f1f1339
000004f70f0c12f5
000005690ef912b0
000005da0ee5126c
0000064b0ed21228
000006bd0ebf11e4
0000072e0eab119f
0000079f0e98115b
000008100e841117
000008820e7110d2
000008f30e5e108e
000009650e4a104a
000009d60e371005
00000a470e230fc1
0000a5039febb669
0000a4329f08b72a
0000a3619e25b7eb
0000a2909d42b8ab
0000a1bf9c60b96c
0000a0ed9b7eba2d
0000a01c9a9bbaee
00009f4b99b8bbaf
00009e7a98d5bc6f
00009da897f3bd30
00009cd79710bdf1
00009c05962dbeb2
00009b35954abf73
00009a639467c033
000099929385c0f4
000098c092a2c1b5
0000a6179f42b5c7
0000a5459e60b688
0000a4749d7db749
0000a3a39c9ab809
0000a2d29bb8b8ca
0000a2009ad5b98b
0000a12f99f2ba4c
0000a05e990fbb0d
00009f8d982cbbce
00009ebc974abc8e
00009dea9667bd4f
00009d199584be10
00009c4794a1bed1
00009b7793c0bf92
00009aa592ddc052
000099d491fac113
0000a72a9e9ab525
0000a6599db7b5e6
0000a5879cd4b6a7
0000a4b69bf2b768
0000a3e59b0fb828
0000a3149a2cb8e9
0000a2429949b9aa
0000a1719866ba6b
0000a0a09784bb2c
00009fcf96a1bbed
00009efe95bfbcad
00009e2c94dcbd6e
00009d5b93fabe2f
00009c899317bef0
00009bb99234bfb1
00009ae79151c071
0000a83d9df1b483
0000a76c9d0eb544
0000a69b9c2bb605
0000a5c99b49b6c6
0000a4f89a66b787
0000a4269983b847
0000a35698a0b908
0000a28497bfb9c9
0000a1b396dcba8a
0000a0e195f9bb4b
0000a0109516bc0b
00009f409433bccc
00009e6e9351bd8d
00009d9d926ebe4e
00009ccb918bbf0f
00009bfb90a8bfd0
0000a9509d48b3e2
0000a87f9c65b4a2
0000a7ae9b83b563
0000a6dd9aa0b624
0000a60b99beb6e5
0000a53a98dbb7a6
0000a46897f9b866
0000a3989716b927
0000a2c69633b9e8
0000a1f59550baa9
0000a123946dbb6a
0000a052938bbc2a
00009f8192a8bceb
00009eb091c5bdac
00009ddf90e2be6d
00009d0d9000bf2e
0000aa639ca0b340
0000a9929bbeb400
0000a8c09adbb4c1
0000a7f099f8b582
0000a71f9915b643
0000a64d9832b704
0000a57c9750b7c5
0000a4aa966db885
0000a3da958ab946
0000a30894a7ba07
0000a23793c5bac8
0000a16592e2bb89
0000a0949200bc49
00009fc3911dbd0a
00009ef2903abdcb
00009e208f58be8c
0000ab779bf8b29f
0000aaa59b15b360
0000a9d49a32b420
0000a902994fb4e0
0000a831986cb5a1
0000a760978ab662
0000a68f96a7b723
0000a5be95c4b7e4
0000a4ec94e1b8a4
0000a41b93ffb965
0000a34a931dba26
0000a279923abae7
0000a1a79157bba8
0000a0d69074bc68
0000a0048f92bd29
00009f348eafbdea
0000ac899b4fb1fd
0000abb99a6cb2be
0000aae79989b37f
0000aa1698a6b43f
0000a94497c4b500
0000a87396e1b5c0
0000a7a295ffb681
0000a6d1951cb742
0000a6009439b802
0000a52e9357b8c3
0000a45d9274b984
0000a38c9191ba45
0000a2bb90aebb06
0000a1e98fccbbc7
0000a1188ee9bc87
0000a0468e06bd48
0000ad9d9aa6b15b
0000accb99c3b21c
0000abfb98e0b2dd
0000ab2997ffb39e
0000aa58971cb45e
0000a9869639b51f
0000a8b59556b5e0
0000a7e49473b6a0
0000a7139391b761
0000a64192aeb821
0000a57091cbb8e2
0000a49f90e8b9a3
0000a3ce9005ba64
0000a2fd8f23bb25
0000a22b8e40bbe6
0000a15a8d5ebca6
0000aeb099feb0b9
0000addf991bb17a
0000ad0d9838b23b
0000ac3c9756b2fc
0000ab6b9673b3bd
0000aa9a9590b47d
0000a9c894adb53e
0000a8f793cbb5ff
0000a82592e8b6c0
0000a7559205b780
0000a6839122b840
0000a5b29040b901
0000a4e08f5eb9c2
0000a40f8e7bba83
0000a33f8d98bb44
0000a26d8cb5bc04
0000afc39955b017
0000aef29872b0d8
0000ae209790b199
0000ad4f96adb25a
0000ac7e95cab31b
0000abad94e7b3dc
0000aadc9404b49c
0000aa0a9322b55d
0000a9399240b61e
0000a867915db6df
0000a797907ab7a0
0000a6c58f98b860
0000a5f48eb5b920
0000a5228dd2b9e1
0000a4518cefbaa2
0000a3808c0cbb63
0000b0d698acaf76
0000b00497cab036
0000af3496e7b0f7
0000ae629604b1b8
0000ad919521b279
0000acc0943fb33a
0000abef935db3fb
0000ab1e927ab4bb
0000aa4c9197b57c
0000a97b90b4b63d
0000a8a98fd2b6fe
0000a7d98eefb7bf
0000a7078e0cb87f
0000a6368d29b940
0000a5648c46ba00
0000a4938b64bac1
0000b1e99803aed4
0000b1189721af95
0000b046963fb055
0000af76955cb116
0000aea49479b1d7
0000add39397b298
0000ad0192b4b359
0000ac3091d1b419
0000ab6090eeb4da
0000aa8e900bb59b
0000a9bd8f29b65c
0000a8eb8e46b71d
0000a81a8d63b7de
0000a7498c80b89e
0000a6788b9fb95f
0000a5a68abcba20
0000b2fd975cae32
0000b22b9679aef3
0000b15a9596afb4
0000b08894b3b074
0000afb893d1b135
0000aee692eeb1f6
0000ae15920bb2b7
0000ad439128b378
0000ac729045b438
0000aba18f63b4f9
0000aad08e80b5ba
0000a9ff8d9eb67b
0000a92d8cbbb73c
0000a85c8bd9b7fd
0000a78b8af6b8bd
0000a6ba8a13b97e
0000b40f96b3ad90
0000b33f95d0ae51
0000b26d94edaf12
0000b19c940aafd3
0000b0ca9328b093
0000affa9245b154
0000af289162b215
0000ae579080b2d6
0000ad858f9eb397
0000acb48ebbb457
0000abe38dd8b518
0000ab128cf5b5d9
0000aa408c12b69a
0000a96f8b30b75b
0000a89e8a4db81b
0000a7cd896ab8dc
0000b522960aacee
0000b4519527adaf
0000b3809444ae70
0000b2af9362af31
0000b1de9280aff2
0000b10c919db0b2
0000b03b90bab173
0000af6a8fd8b234
0000ae998ef5b2f5
0000adc78e12b3b6
0000acf68d2fb476
0000ac248c4cb537
0000ab548b6ab5f8
0000aa828a87b6b9
0000a9b189a4b77a
0000a8e088c1b83a
