FLOW_THREADS ?= 4

# SYNTHESIS
# $(call synthesis,OUT,TOP,FILES,LIBS,SDC,DONT_USE,BLACKBOXES,CLOCK_GATE)
# The SDC sources signoff's budget helper, which gatesyn reads only from a
# folder that it is given.
synthesis = env SYNTH_OUT='$(1)' SYNTH_TOP='$(2)' SYNTH_FILES='$(3)' \
  SYNTH_LIBS='$(4)' SYNTH_SDC='$(5)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
  SYNTH_DONT_USE='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_CLOCK_GATE='$(8)' \
  SYNTH_THREADS=$(FLOW_THREADS) \
  gatesyn --run-record $(1)/run-record.json tools/synth.tcl

# LAYOUT
# $(call layout,SCRIPT,SETTINGS) runs one stage's OpenROAD script in
# laypnr, with the flow's variables given as NAME=value words.
layout = env $(2) laypnr -exit -no_splash -threads $(FLOW_THREADS) $(1)

# EQUIVALENCE
# $(call equivalence,FOLDER,TOP,NETLIST,HINTS,CLOCKS,HELD_INPUTS,REMOVED_PORTS,LIBS,SOURCES)
# HELD_INPUTS are NAME=VALUE words.
equivalence = tools/equivalence.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(8)' '$(9)' $(FLOW_THREADS)

# LAYOUT HOOKS
# The layout tool's own commands that the ECO stages use.
LAYOUT_HOOKS := tools/eco_hooks.tcl
