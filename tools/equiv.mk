# equivalence of a layout netlist with the RTL

EQUIV_JOB_TEMPLATE = tools/equiv.yaml
EQUIV_BUDGET ?= 900

# Only status 0 proves equality. Status 1 is a proven difference, and any other is no answer.
EQUIV_DIFFERENT = 1

equiv_comma := ,
equiv_space := $(subst x, ,x)
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach word,$(1),'$(word)'))
equiv_map = $(subst =,:$(equiv_space),$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1))))

# the RTL as one flat module of word-level cells, without the outputs that the netlist copy lacks
# $(call equiv_reference,TOP,LIBRARIES,LEFT_OUT_PORTS,OUTPUT,SOURCES)
equiv_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
  --ignore-assertions --findings $(4).findings -o $(4) $(5)

# job of one check, its inputs in input/ below the job's folder
# $(call equiv_job,TOP,NETLIST,LIBRARIES,CLOCKS,HELD_INPUTS,THREADS,OUTPUT), with held inputs as NAME=VALUE
# With several clocks the guard against pulses and crossings is off, as the checker requires,
# so crossings are left to the crossing check.
equiv_job = sed -e "s|@TOP@|$(1)|" \
  -e "s|@NETLIST@|$(2)|" \
  -e "s|@LIBERTY@|$(call equiv_list,$(3))|" \
  -e "s|@CLOCKS@|$(call equiv_list,$(4))|" \
  -e "s|@CONTROL_RULE@|$(if $(word 2,$(4)),off,on)|" \
  -e "s|@CONSTANTS@|$(call equiv_map,$(5))|" \
  -e "s|@THREADS@|$(6)|" \
  -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
  $(EQUIV_JOB_TEMPLATE) > $(7)

# The checker refuses a path through a symbolic link and an input in its own folder,
# so it runs in the real folder of the job with relative paths.
# $(call equiv_run,FOLDER)
equiv_run = cd $(1) && $(EQUIV) --config job.yaml > run.log 2>&1
