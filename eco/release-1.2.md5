221a60c96fcfba776d139bf17ed28991  txc_top_eco/synth.v
016df21b0c7663b935f095f3f82c403d  txc_top_eco/final.def
1291403021b90d0b65879c6b30caf0ff  txc_top_eco/final.v
