ifndef SIM_MK
SIM_MK := 1

# SIMULATOR
# $(call SIM_BENCH,TOP,FILE_LIST) compiles and runs a bench in four states in
# one call. Plusargs follow on the same line.
SIM ?= poppy
SIM_BENCH = $(SIM) sim --timescale 1ns/1ps --top $(1) -f $(2)

endif
