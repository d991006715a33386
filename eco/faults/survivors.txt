# Mutants of the new logic that no bench run can see, each with its reason
kc_copy_reset_lost  the KC copy keeps its old value through a core reset; every epoch loads the copies at its start, before the engine's first update, and a core reset also returns the sequencer and engine to idle, so no output can show the copy's value between the reset and the next load (argued from the RTL, not proved)
