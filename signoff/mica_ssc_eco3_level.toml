# Release 1.4's own mutant draw. Every unit that its RTL patch leaves alone is simulated as written, so
# that the draw comes from the register block, the revision module in it, the output unit and the top.
# tests/checks/patch_mutants.py then takes the mutants on the lines that the patch changed.
include = "signoff/mica_ssc_eco3.toml"
name = "mica_ssc_eco3_level"

[[mutants.keep]]
module = "ssc_apb_interface"
reason = "unchanged by release 1.4's patch"

[[mutants.keep]]
module = "ssc_delay_buffer"
reason = "unchanged by release 1.4's patch"

[[mutants.keep]]
module = "ssc_lane"
reason = "unchanged by release 1.4's patch"

[[mutants.keep]]
module = "ssc_reset_sync"
reason = "unchanged by release 1.4's patch"

[[mutants.keep]]
module = "ssc_sample_input"
reason = "unchanged by release 1.4's patch"

[[mutants.keep]]
module = "ssc_staging"
reason = "unchanged by release 1.4's patch"

[[mutants.keep]]
module = "ssc_sync"
reason = "unchanged by release 1.4's patch"
