e8c1738161ea1301231328a4cb649daf  txc_top/synth.v
5ebcf0716b4920b8d69495dcec7a7145  txc_top/final.def
77f973cc1a7f520d626719e1dce117e2  txc_top/final.v
