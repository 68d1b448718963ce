415f135fb2f9a9b985a4c756b5892ce6  build/eco/synth/mica_ssc.v
2e84fe682abe577a8343f10391b35b03  build/eco/layout/6_final.def
