# ==============================================================================
# views.mk : hand-off views of both levels
# ==============================================================================

VIEWS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_PYTHON  ?= python3
VIEWS_CORES   ?= 2
VIEWS         ?= $(VIEWS_ROOT)/build/views
VIEWS_CHAN    := $(VIEWS)/msch_chan
VIEWS_TOP     := $(VIEWS)/yuma_msch
VIEWS_OPENROAD = openroad -no_splash -exit -no_init -threads $(VIEWS_CORES)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The final database of each level, and its sign-off run.
VIEWS_CHAN_FLOW    ?= $(VIEWS_ROOT)/build/msch_chan/results/asap7/msch_chan/eco
VIEWS_CHAN_SIGNOFF ?= $(VIEWS_ROOT)/build/signoff/msch_chan
VIEWS_TOP_FLOW     ?= $(VIEWS_ROOT)/build/yuma_msch/work/results/asap7/yuma_msch/eco
VIEWS_TOP_SIGNOFF  ?= $(VIEWS_ROOT)/build/signoff/yuma_msch

# The partition views that the top's flow read, which the handed-over ones
# must equal: top.mk's CHAN_ABSTRACT, or its default folder when this file
# runs alone.
VIEWS_CHAN_BUILT_WITH ?= $(or $(CHAN_ABSTRACT),$(VIEWS_ROOT)/build/msch_chan/views)

# Netlist and extraction come from sign-off where its run left them and is not
# older than the database, else from the flow. Arguments: sign-off folder, flow
# folder and, for the extraction, the corner.
views_tag     = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
views_fresh   = $(shell test -f $(1)/layout/final.v && test ! $(1)/layout/final.v -ot $(2)/6_final.odb && echo yes)
views_netlist = $(if $(call views_fresh,$(1),$(2)),$(1)/layout/final.v,$(2)/6_final.v)
views_spef    = $(or $(and $(call views_fresh,$(1),$(2)),$(wildcard $(1)/parasitics/$(call views_tag,$(3)).spef)),$(2)/6_final.spef)

VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift

# ------------------------------------------------------------------------------
# Views of a level
# ------------------------------------------------------------------------------

# Every view depends on the final database alone, for which the flow has no
# rule, so that make views never starts the flow. Arguments: design, view
# folder, flow folder, sign-off folder.
define views_level
$(2)/$(1).gds: $(3)/6_final.odb
	mkdir -p $(2)
	cp $(3)/6_final.gds $$@

$(2)/$(1).v: $(3)/6_final.odb
	mkdir -p $(2)
	cp $$(call views_netlist,$(4),$(3)) $$@

$(2)/$(1)_%.spef: $(3)/6_final.odb
	mkdir -p $(2)
	cp $$(call views_spef,$(4),$(3),$$*) $$@

# Each mode's constraints as the timer holds them, at the slow corner.
$(2)/$(1)_%.sdc: $(3)/6_final.odb $(2)/$(1)_slow.spef $(VIEWS_ROOT)/flow/scripts/handoff_sdc.tcl \
    $(wildcard $(VIEWS_ROOT)/constraints/$(1)_*.sdc) $(if $(filter yuma_msch,$(1)),$(VIEWS_CHAN)/msch_chan_slow.lib)
	cd $(VIEWS_ROOT) && VIEWS_DESIGN=$(1) VIEWS_ODB=$(3)/6_final.odb VIEWS_SPEF=$(2)/$(1)_slow.spef \
	  VIEWS_MODE=$$* VIEWS_SDC=$$@.part CHAN_VIEWS=$(VIEWS_CHAN) \
	  $(VIEWS_OPENROAD) flow/scripts/handoff_sdc.tcl > $(2)/sdc_$$*.log 2>&1
	mv $$@.part $$@

# The constraints as written, with their reasons.
$(2)/constraints/%.sdc: $(VIEWS_ROOT)/constraints/%.sdc
	mkdir -p $(2)/constraints
	cp $$< $$@

$(1)_VIEWS := $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1).v \
  $(foreach corner,$(VIEWS_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(2)/$(1)_$(mode).sdc $(2)/constraints/$(1)_$(mode).sdc) \
  $(2)/constraints/$(1)_flow.sdc
endef

$(eval $(call views_level,msch_chan,$(VIEWS_CHAN),$(VIEWS_CHAN_FLOW),$(VIEWS_CHAN_SIGNOFF)))
$(eval $(call views_level,yuma_msch,$(VIEWS_TOP),$(VIEWS_TOP_FLOW),$(VIEWS_TOP_SIGNOFF)))

# ------------------------------------------------------------------------------
# Partition Liberty and LEF
# ------------------------------------------------------------------------------

# The same script as the views that the top is built with (top-chan-views),
# one corner a session, each on its own extraction. The LEF and the
# partition's own clk_core insertion come with the slow corner.
$(VIEWS_CHAN)/msch_chan_%.lib: $(VIEWS_CHAN_FLOW)/6_final.odb $(VIEWS_CHAN)/msch_chan_%.spef \
    $(VIEWS_ROOT)/flow/scripts/top_chan_views.tcl $(VIEWS_ROOT)/constraints/msch_chan_func.sdc \
    $(VIEWS_ROOT)/constraints/msch_chan_flow.sdc
	cd $(VIEWS_ROOT) && CHAN_ODB=$(VIEWS_CHAN_FLOW)/6_final.odb CHAN_SPEF=$(VIEWS_CHAN)/msch_chan_$*.spef \
	  CHAN_CORNER=$* CHAN_VIEWS=$(VIEWS_CHAN) \
	  $(VIEWS_OPENROAD) flow/scripts/top_chan_views.tcl > $(VIEWS_CHAN)/views_$*.log 2>&1 || { rm -f $@; exit 1; }

$(VIEWS_CHAN)/msch_chan.lef: $(VIEWS_CHAN)/msch_chan_slow.lib ;

# ------------------------------------------------------------------------------
# Top Liberty and LEF
# ------------------------------------------------------------------------------

# One corner a session, with the partitions by their handed-over views.
$(VIEWS_TOP)/yuma_msch_%.lib: $(VIEWS_TOP_FLOW)/6_final.odb $(VIEWS_TOP)/yuma_msch_%.spef \
    $(VIEWS_CHAN)/msch_chan_%.lib $(VIEWS_ROOT)/flow/scripts/handoff_top_views.tcl \
    $(VIEWS_ROOT)/constraints/yuma_msch_func.sdc $(VIEWS_ROOT)/constraints/yuma_msch_flow.sdc
	cd $(VIEWS_ROOT) && TOP_ODB=$(VIEWS_TOP_FLOW)/6_final.odb TOP_SPEF=$(VIEWS_TOP)/yuma_msch_$*.spef \
	  TOP_CORNER=$* CHAN_VIEWS=$(VIEWS_CHAN) VIEWS_OUT=$(VIEWS_TOP) \
	  $(VIEWS_OPENROAD) flow/scripts/handoff_top_views.tcl > $(VIEWS_TOP)/views_$*.log 2>&1 || { rm -f $@; exit 1; }

$(VIEWS_TOP)/yuma_msch.lef: $(VIEWS_TOP)/yuma_msch_slow.lib ;

# ------------------------------------------------------------------------------
# PHY pin order and run records
# ------------------------------------------------------------------------------

$(VIEWS_TOP)/yuma_msch_pin_order.txt: $(VIEWS_TOP_FLOW)/6_final.odb $(VIEWS_ROOT)/flow/scripts/handoff_pin_order.tcl
	mkdir -p $(VIEWS_TOP)
	cd $(VIEWS_ROOT) && VIEWS_ODB=$< VIEWS_PIN_ORDER=$@.part \
	  openroad -no_splash -exit -no_init flow/scripts/handoff_pin_order.tcl > $(VIEWS_TOP)/pin_order.log 2>&1
	mv $@.part $@

$(VIEWS_TOP)/runs/index.rst: $(wildcard $(VIEWS_ROOT)/runs/*.rst $(VIEWS_ROOT)/runs/*.csv $(VIEWS_ROOT)/runs/images/*)
	rm -rf $(VIEWS_TOP)/runs
	mkdir -p $(VIEWS_TOP)
	cp -r $(VIEWS_ROOT)/runs $(VIEWS_TOP)/runs

yuma_msch_VIEWS += $(VIEWS_TOP)/yuma_msch_pin_order.txt $(VIEWS_TOP)/runs/index.rst

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: views views-chan views-top check-views check-views-bad

views-chan: $(msch_chan_VIEWS)

views-top: $(yuma_msch_VIEWS)

# make -k views builds every view past the first failure; the check then
# names each one that is missing, empty or cut short.
views: views-chan views-top
	$(MAKE) --no-print-directory check-views

check-views:
	status=0; \
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/scripts/checks/check_views.py --design msch_chan \
	  --built-with $(VIEWS_CHAN_BUILT_WITH) $(VIEWS_CHAN) || status=1; \
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/scripts/checks/check_views.py --design yuma_msch $(VIEWS_TOP) || status=1; \
	exit $$status

# A partition folder with a Liberty view cut short, an empty LEF and every
# other view missing must fail on each of the three.
VIEWS_BAD := $(VIEWS_ROOT)/build/checks/views_bad

check-views-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/msch_chan
	cp $(VIEWS_ROOT)/tests/cases/views_liberty_cut_short.lib $(VIEWS_BAD)/msch_chan/msch_chan_slow.lib
	touch $(VIEWS_BAD)/msch_chan/msch_chan.lef
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/scripts/checks/check_views.py --design msch_chan $(VIEWS_BAD)/msch_chan \
	  > $(VIEWS_BAD)/check.log 2>&1; \
	status=$$?; $(call bad_case_output,check-views-bad,$(VIEWS_BAD)/check.log); \
	test $$status -eq 1 && \
	grep -q '^FAIL  msch_chan msch_chan_slow.lib: cut short' $(VIEWS_BAD)/check.log && \
	grep -q '^FAIL  msch_chan msch_chan.lef: empty' $(VIEWS_BAD)/check.log && \
	grep -q '^FAIL  msch_chan msch_chan.gds: missing' $(VIEWS_BAD)/check.log \
	$(call bad_case_verdict,check-views-bad)
