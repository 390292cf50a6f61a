POPPY ?= poppy
CHECKS_PNR_TOOL ?= laypnr
CHECKS_THREADS ?= 4

# simulators for the project's own checks; the Python scripts fill in {files}, {top} and {work}
CHECKS_NETLIST_SIM = $(POPPY) sim -f {files} --top {top} --timescale 1ns/1ps -nospecify \
  --threads 1 --build-threads $(CHECKS_THREADS) --cache {work}/cache
CHECKS_RTL_SIM = $(POPPY) sim -f {files} --top {top} --timescale 1ns/1ps \
  --threads 1 --build-threads $(CHECKS_THREADS) --cache {work}/cache

# flat timing of the whole hierarchy takes seconds in the router's timer and minutes in sta
CHECKS_FLAT_TIMER = $(CHECKS_PNR_TOOL) -threads $(CHECKS_THREADS) -no_splash -exit
