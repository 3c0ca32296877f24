# ----------------------------------------------------------------------------
# tools.mk
# Tool commands behind the flow targets
# ----------------------------------------------------------------------------
# Included by flow/flow.mk. Every command line that names a tool of the team
# stands here, so that a change of tools touches only this folder.

SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr

# synthesis: script, file list, SDC, output folder, threads, top parameters;
# the _AT forms take the file list and the folder, or the folder
SYNTH_RUN   = $(call SYNTH_RUN_AT,$(RTL_LIST),$(FLOW_DIR))
SYNTH_RUN_AT = $(SYNTH_TOOL) tools/synth.tcl $(1) $(FUNC_SDC) $(2)/synth $(THREADS) $(TOP_PARAMETERS)

# layout: one stage script, from the repository root, with the tool's hooks
PNR_HOOK_FILE = tools/laypnr_hooks.tcl
PNR_RUN     = $(call PNR_RUN_AT,$(FLOW_DIR))
PNR_RUN_AT  = FLOW_DIR=$(1) THREADS=$(THREADS) SLVT_REPAIR=$(SLVT_REPAIR) FUNC_SDC=$(FUNC_SDC) $(GRADE_ENV) \
              PNR_HOOKS=$(PNR_HOOK_FILE) \
              $(PNR_TOOL) -exit

# views: the layout tool's stamp replaced by the project's header
VIEW_STAMP  = python3 tools/view_stamp.py
