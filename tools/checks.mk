# TIMING AND DATABASES
# The checks' scripts keep to OpenROAD's command line and Tcl. laypnr runs them, since it reads the
# flow's databases, which openroad cannot, and times the flat block in seconds where sta takes minutes.
OPENROAD_EXE := /usr/local/bin/laypnr

# SIMULATION
# $(call simulate,FILES,TOP,ARGUMENTS) compiles and runs a bench in four states. Netlists run with
# the kit's cell models, whose timing checks are turned off.
SIM_THREADS ?= 1
simulate = poppy sim -f $(1) --top $(2) --threads $(SIM_THREADS) --cache $(BUILD)/simulator $(3)
simulate_netlist = $(call simulate,$(1),$(2),-nospecify $(3))

# $(call record_activity,SAIF,INSTANCE,FROM_PS) gives the arguments that write the switching activity
# of INSTANCE from FROM_PS on. Registers start at 0, since the unknown start of the netlist would
# otherwise trip the bench's checks during reset, long before the window.
record_activity = --x-initial 0 --activity $(1) --activity-scope $(2) --activity-from $(3)
