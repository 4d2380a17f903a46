source [file join [file dirname [info script]] func.sdc]

# The sequencer sets bist_enable only after three quiet cycles, and it stays set for the whole
# March run. Hold its register output at 1 so that the sixteen BIST_EN pins select the BIST ports.
set_case_analysis 1 [get_pins -hierarchical *bist_enable*/Q]
