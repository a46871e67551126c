# ------------------------------------------------------------------
# checks.mk
# Simulator commands of the reset, scan and bench checks
# ------------------------------------------------------------------

# Threads of one simulation
SIMULATION_THREADS = 4

# Four-state run of a bench on the RTL, SRAM models in their functional
# view: $(1) file list, $(2) top module
RTL_SIMULATION     = poppy sim -D FUNCTIONAL --timescale 1ns/1ps --seed 1 --threads $(SIMULATION_THREADS) -f $(1) --top $(2)

# Four-state run of a layout netlist from X, cell models without their
# specify blocks: $(1) file list, $(2) top module
NETLIST_SIMULATION = poppy sim -D FUNCTIONAL -nospecify --timescale 1ns/1ps --seed 1 --threads $(SIMULATION_THREADS) -f $(1) --top $(2)

# Registers of an RTL design, one line a vector, array element or bit with
# its bit count: work folder, top, RTL files
REGISTER_LIST      = tools/registers.sh

# Two-state compiled run of a layout netlist for the idle power, whose
# bench counts the toggles of every net itself: $(1) file list, $(2) top
# module, $(3) build folder, which then holds the program bench
ACTIVITY_SIMULATION = poppy verilate --binary --timing -DFUNCTIONAL --timescale 1ns/1ps \
                      -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
                      -f $(1) --top-module $(2) -Mdir $(3) -o bench

# Two-state compiled bench on the RTL, with the rule checkers bound in:
# $(1) file list, $(2) top module, $(3) build folder, which then holds the
# program bench
COMPILED_SIMULATION = poppy verilate --binary --timing -DFUNCTIONAL --timescale 1ns/1ps \
                      -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
                      -j $(SIMULATION_THREADS) -f $(1) --top-module $(2) -Mdir $(3) -o bench
