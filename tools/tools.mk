SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
export PNR_HOOKS = tools/pnr_hooks.tcl
EQUIV_RUN = tools/equiv.sh
MUTANT_EQUIV_RUN = tools/mutant_equiv.sh
RELEASE_EQUIV_RUN = tools/release_equiv.sh
RELEASE_EQUIV_THREADS ?= 4
export RELEASE_EQUIV_THREADS

# the layout tool's timer stops a clock at a gate whose enable is tied low, so the endpoint check on a netlist runs
# in OpenSTA, which propagates it as the sign-off command's timer does
TIMER_RUN = sta -no_init -no_splash -exit

# the router's database format is its own, so pictures are drawn from DEF by OpenROAD
IMAGE_RUN = openroad -no_init -no_splash -exit
# highlights need OpenROAD's GUI, which runs offscreen and is closed by the script
IMAGE_GUI_RUN = openroad -gui -no_init -no_splash

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version; sta -version

# gate-level simulation of the netlist checks
GATE_SIM = tools/gate_sim.sh
SIM_THREADS ?= 4
export SIM_THREADS

# a constraint command whose object list came back empty
export PNR_EMPTY_LIST_MESSAGE = does nothing: one of its lists is empty
