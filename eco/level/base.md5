376d1298e9f7feddf95dc1b4abf709ff  build/eco2/synth/mica_ssc.v
5ae895f4c240841e399e54f88656a736  build/eco2/layout/6_final.def
