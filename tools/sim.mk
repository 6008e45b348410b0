# Simulator settings for the project's own checks

# Four states on at most four threads, with cells untimed and one time
# scale for the sources that set none
CHECK_SIM_FLAGS := --threads 4 --timescale 1ns/1ps -nospecify

# Run a testbench from a file list: $(call check_sim,LIST,TOP,PLUSARGS)
check_sim = $(SIM_RUN) $(CHECK_SIM_FLAGS) -f $(1) --top $(2) $(3)

# Layout sessions of the checks share the machine with routing runs
CHECK_PNR_RUN = $(PNR) -threads 4 -no_init -no_splash -exit
