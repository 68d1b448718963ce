# The revision patch's own mutant draw. Every unit that the patch leaves alone is simulated as written, so
# that the draw comes from the register block, the revision module in it, and the top, which cannot be
# kept. tests/checks/patch_mutants.py then takes the mutants on the lines that the patch changed.
include = "signoff/mica_ssc_eco2.toml"
name = "mica_ssc_eco2_revision"

[[mutants.keep]]
module = "ssc_apb_interface"
reason = "unchanged by the revision patch"

[[mutants.keep]]
module = "ssc_delay_buffer"
reason = "unchanged by the revision patch"

[[mutants.keep]]
module = "ssc_lane"
reason = "unchanged by the revision patch"

[[mutants.keep]]
module = "ssc_output"
reason = "unchanged by the revision patch"

[[mutants.keep]]
module = "ssc_reset_sync"
reason = "unchanged by the revision patch"

[[mutants.keep]]
module = "ssc_sample_input"
reason = "unchanged by the revision patch"

[[mutants.keep]]
module = "ssc_staging"
reason = "unchanged by the revision patch"

[[mutants.keep]]
module = "ssc_sync"
reason = "unchanged by the revision patch"
