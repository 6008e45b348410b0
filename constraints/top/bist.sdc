# Top level, memory BIST mode

# Read the functional constraints.
# The BIST select of every macro interface lies inside the engine, which
# the top times through the engine's own timing view. The top has no
# macro of its own, so BIST at the top runs the functional clocks, case
# analysis and budgets unchanged, with tck running.
source [file join [file dirname [info script]] func.sdc]
