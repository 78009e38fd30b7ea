# TOP VIEWS AGAINST FLAT TIMING
# The top's Liberty view at each corner, read by the timer in a harness,
# against the routed top with every lane read flat. Paths name the corner
# as CORNER. The cell libraries at each corner are the ones the hand-off
# wrote that view with, and the SRAM's typical view.
VIEWS_DIR ?= $(BUILD)/handoff/eco
VIEWS_CORNERS ?= ss tt ff
VIEWS_LIBERTY ?= $(VIEWS_DIR)/spb_top/spb_top_CORNER.lib
VIEWS_TOP_NETLIST ?= $(VIEWS_DIR)/spb_top/spb_top.v
VIEWS_TOP_SPEF ?= $(VIEWS_DIR)/spb_top/spb_top_CORNER.spef
VIEWS_LANE_NETLIST ?= $(VIEWS_DIR)/spb_lane/spb_lane.v
VIEWS_LANE_SPEF ?= $(VIEWS_DIR)/spb_lane/spb_lane_CORNER.spef
VIEWS_SDC ?= $(VIEWS_DIR)/spb_top/spb_top.func.sdc
VIEWS_CELL_LIBS ?= $(call lvt_libs,CORNER) $(call slvt_logic_libs,CORNER) $(LANE_MACRO_LIB)
VIEWS_FREE_PORTS ?= scan_en
VIEWS_OUT ?= $(BUILD)/views_check
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 3600

# The few picoseconds cover the view's table interpolation between its
# slew and load points and its rounding. The percentage covers paths timed
# through the lane's own view, whose error grows with the path's delay.
VIEWS_TOLERANCE_PS ?= 5
VIEWS_TOLERANCE_PERCENT ?= 1

views_at = $(subst CORNER,$(2),$(1))
views_upper = $(shell echo $(1) | tr a-z A-Z)
views_session = timeout $(VIEWS_TIMEOUT) sta -threads $(VIEWS_THREADS) -no_splash -exit scripts/views_check.tcl
views_compare = python3 scripts/views_check.py compare --flat $(1) --view $(2) --name "$(3)" \
  --tolerance-ps $(VIEWS_TOLERANCE_PS) --tolerance-percent $(VIEWS_TOLERANCE_PERCENT) --report $(4)

# The view's SDC is the functional one without its driving cell, as the
# hand-off writes it.
$(VIEWS_OUT)/spb_top.view.sdc: $(VIEWS_SDC)
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

# $(call views_corner,CORNER)
define views_corner
$(VIEWS_OUT)/$(1)/flat.txt: $(call views_at,$(VIEWS_TOP_NETLIST) $(VIEWS_TOP_SPEF) $(VIEWS_LANE_NETLIST) $(VIEWS_LANE_SPEF),$(1)) \
  $(VIEWS_OUT)/spb_top.view.sdc scripts/views_check.tcl
	@mkdir -p $$(@D)
	@env VIEWS_SIDE=flat VIEWS_OUT=$$@ VIEWS_SDC=$(VIEWS_OUT)/spb_top.view.sdc VIEWS_FREE_PORTS='$(VIEWS_FREE_PORTS)' \
	  VIEWS_LIBS='$(call views_at,$(VIEWS_CELL_LIBS),$(call views_upper,$(1)))' \
	  VIEWS_TOP_NETLIST=$(VIEWS_TOP_NETLIST) VIEWS_TOP_SPEF=$(call views_at,$(VIEWS_TOP_SPEF),$(1)) \
	  VIEWS_LANE_NETLIST=$(VIEWS_LANE_NETLIST) VIEWS_LANE_SPEF=$(call views_at,$(VIEWS_LANE_SPEF),$(1)) \
	  $(views_session) > $(VIEWS_OUT)/$(1)/flat.log 2>&1 || { tail -5 $(VIEWS_OUT)/$(1)/flat.log; exit 1; }

$(VIEWS_OUT)/$(1)/view.txt: $(call views_at,$(VIEWS_LIBERTY),$(1)) $(VIEWS_OUT)/spb_top.view.sdc scripts/views_check.tcl scripts/views_check.py FORCE
	@mkdir -p $$(@D)
	@python3 scripts/views_check.py harness --liberty $$< --out $(VIEWS_OUT)/$(1)/spb_top_view.v
	@env VIEWS_SIDE=view VIEWS_OUT=$$@ VIEWS_SDC=$(VIEWS_OUT)/spb_top.view.sdc VIEWS_FREE_PORTS='$(VIEWS_FREE_PORTS)' \
	  VIEWS_LIBS=$$< VIEWS_HARNESS=$(VIEWS_OUT)/$(1)/spb_top_view.v \
	  $(views_session) > $(VIEWS_OUT)/$(1)/view.log 2>&1 || { tail -5 $(VIEWS_OUT)/$(1)/view.log; exit 1; }

.PHONY: top-views-check-$(1)
top-views-check-$(1): $(VIEWS_OUT)/$(1)/flat.txt $(VIEWS_OUT)/$(1)/view.txt
	@$(call views_compare,$(VIEWS_OUT)/$(1)/flat.txt,$(VIEWS_OUT)/$(1)/view.txt,spb_top $(1),$(VIEWS_OUT)/$(1)/compare.rpt)
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

.PHONY: top-views-check top-views-check-bad

top-views-check: $(addprefix top-views-check-,$(VIEWS_CORNERS))

# Two faulty copies of the SS view must fail against the same flat timing:
# one whose record input asks for 50 ps more setup, and one whose spectrum
# valid output has lost its arcs.
VIEWS_BAD := $(VIEWS_OUT)/bad

top-views-check-bad: $(VIEWS_OUT)/ss/flat.txt $(call views_at,$(VIEWS_LIBERTY),ss) $(VIEWS_OUT)/spb_top.view.sdc
	@mkdir -p $(VIEWS_BAD)
	@python3 tests/cases/views_faulty.py --liberty $(call views_at,$(VIEWS_LIBERTY),ss) \
	  --shifted $(VIEWS_BAD)/spb_top_ss_shifted.lib --dropped $(VIEWS_BAD)/spb_top_ss_dropped.lib
	@for copy in shifted:rec3_data.17.' clk setup' dropped:spec_valid' clk max'; do \
	  name=$${copy%%:*}; fault=$${copy#*:}; \
	  python3 scripts/views_check.py harness --liberty $(VIEWS_BAD)/spb_top_ss_$$name.lib --out $(VIEWS_BAD)/$$name.v || exit 1; \
	  env VIEWS_SIDE=view VIEWS_OUT=$(VIEWS_BAD)/$$name.txt VIEWS_SDC=$(VIEWS_OUT)/spb_top.view.sdc VIEWS_FREE_PORTS='$(VIEWS_FREE_PORTS)' \
	    VIEWS_LIBS=$(VIEWS_BAD)/spb_top_ss_$$name.lib VIEWS_HARNESS=$(VIEWS_BAD)/$$name.v \
	    $(views_session) > $(VIEWS_BAD)/$$name.log 2>&1 || { tail -5 $(VIEWS_BAD)/$$name.log; exit 1; }; \
	  if $(call views_compare,$(VIEWS_OUT)/ss/flat.txt,$(VIEWS_BAD)/$$name.txt,spb_top ss $$name,$(VIEWS_BAD)/$$name.rpt) > /dev/null; then \
	    echo "the $$name copy passed"; exit 1; fi; \
	  grep -E "^$$fault" $(VIEWS_BAD)/$$name.rpt | head -2 | grep . || { echo "the $$name copy failed without naming $$fault"; exit 1; }; \
	  grep '^FAIL' $(VIEWS_BAD)/$$name.rpt; echo "the $$name copy failed, as it must"; \
	done
