# hand-off views
# Liberty is written one corner to a session: with several corners loaded,
# the fast model takes the slow corner's clock to output and hides hold
# misses at the top.
VIEWS := $(OUT)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_CLOCKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/clocks_$(mode)_$(corner).txt))

.PHONY: check-views test-check-views

views: $(VIEW_FILES) $(VIEWS)/clocks.txt

# layout and netlist of the final stage
# The final GDS already holds the kit's cell and SRAM layouts.
$(VIEWS)/$(DESIGN).gds: $(OUT)/final/$(DESIGN).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(OUT)/final/$(DESIGN).gds
	@mkdir -p $(VIEWS)
	cp $(OUT)/final/$(DESIGN).v $@

# parasitics of the flow's final extraction
$(VIEWS)/$(DESIGN)_%.spef: $(OUT)/final/$(DESIGN)_%.spef
	@mkdir -p $(VIEWS)
	cp $< $@

# timing model and clock insertion, one corner and mode to a session
# The slow functional session also writes the abstract.
VIEW_SESSION = CORNERS=$(2) MODE=$(1) $(OPENROAD) flow/views.tcl > $(VIEWS)/$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS)/$(1)_$(2).log; exit 1; }

$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/clocks_func_slow.txt $(VIEWS)/$(DESIGN).lef &: $(VIEWS)/$(DESIGN)_slow.spef $(OUT)/final/$(DESIGN).gds flow/views.tcl constraints/$(DESIGN)_func.sdc
	$(call VIEW_SESSION,func,slow)

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/clocks_func_%.txt: $(VIEWS)/$(DESIGN)_%.spef $(OUT)/final/$(DESIGN).gds flow/views.tcl constraints/$(DESIGN)_func.sdc
	$(call VIEW_SESSION,func,$*)

$(VIEWS)/clocks_shift_%.txt: $(VIEWS)/$(DESIGN)_%.spef $(OUT)/final/$(DESIGN).gds flow/views.tcl constraints/$(DESIGN)_shift.sdc
	$(call VIEW_SESSION,shift,$*)

$(VIEWS)/clocks.txt: $(VIEW_CLOCKS)
	cat $^ > $@

# constraints of each mode as the block's users read them
# The reference registers of the port delays are chosen with all three
# corners loaded, so that one file serves every corner.
$(VIEWS)/$(DESIGN)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) $(OUT)/final/$(DESIGN).gds flow/sdc_view.tcl constraints/$(DESIGN)_%.sdc
	CORNERS="$(VIEW_CORNERS)" MODE=$* $(OPENROAD) flow/sdc_view.tcl > $(VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS)/sdc_$*.log; exit 1; }

# views against the netlist and the final DEF
CHECK_VIEWS := sta -no_init -no_splash -exit scripts/check_views.tcl

check-views: $(VIEW_FILES)
	@VIEWS=$(VIEWS) DEF=$(OUT)/final/$(DESIGN).def $(CHECK_VIEWS) > $(VIEWS)/check_views.log 2>&1; status=$$?; \
	grep -E "^(pass|fail) check_views " $(VIEWS)/check_views.log || { echo "fail check_views no verdict, see $(VIEWS)/check_views.log"; status=1; }; \
	exit $$status

# the check must fail on a LEF without one pin, on a LEF without antenna
# areas, on a LEF whose first VSS strap reaches 0.41 um further south and on
# an SDC naming a port that does not exist
test-check-views: $(VIEW_FILES)
	@rm -rf $(VIEWS)/bad && mkdir -p $(VIEWS)/bad/lef $(VIEWS)/bad/antenna $(VIEWS)/bad/strap $(VIEWS)/bad/sdc
	@for view in $(notdir $(VIEW_FILES)); do \
	  ln -s $(abspath $(VIEWS))/$$view $(VIEWS)/bad/lef/$$view; \
	  ln -s $(abspath $(VIEWS))/$$view $(VIEWS)/bad/antenna/$$view; \
	  ln -s $(abspath $(VIEWS))/$$view $(VIEWS)/bad/strap/$$view; \
	  ln -s $(abspath $(VIEWS))/$$view $(VIEWS)/bad/sdc/$$view; \
	done
	rm $(VIEWS)/bad/lef/$(DESIGN).lef
	sed '/^  PIN llr_valid$$/,/^  END llr_valid$$/d' $(VIEWS)/$(DESIGN).lef > $(VIEWS)/bad/lef/$(DESIGN).lef
	@if VIEWS=$(VIEWS)/bad/lef DEF=$(OUT)/final/$(DESIGN).def CORNERS=slow MODES=func $(CHECK_VIEWS) > $(VIEWS)/bad/lef.log 2>&1; then echo "check_views passed a LEF without llr_valid"; exit 1; fi
	@grep "^fail check_views .*lef lacks 1 ports (llr_valid)" $(VIEWS)/bad/lef.log
	rm $(VIEWS)/bad/antenna/$(DESIGN).lef
	sed '/ANTENNA/d' $(VIEWS)/$(DESIGN).lef > $(VIEWS)/bad/antenna/$(DESIGN).lef
	@if VIEWS=$(VIEWS)/bad/antenna DEF=$(OUT)/final/$(DESIGN).def CORNERS=slow MODES=func $(CHECK_VIEWS) > $(VIEWS)/bad/antenna.log 2>&1; then echo "check_views passed a LEF without antenna areas"; exit 1; fi
	@grep "^fail check_views .*lef gives no antenna gate area on .*lef gives no antenna diffusion area on" $(VIEWS)/bad/antenna.log
	rm $(VIEWS)/bad/strap/$(DESIGN).lef
	awk '/^  PIN VSS$$/ {supply = 1} supply && !longer && $$1 == "RECT" {$$3 = sprintf("%.3f", $$3 - 0.41); $$0 = "        " $$0; longer = 1} {print} /^  END VSS$$/ {supply = 0}' $(VIEWS)/$(DESIGN).lef > $(VIEWS)/bad/strap/$(DESIGN).lef
	@if VIEWS=$(VIEWS)/bad/strap DEF=$(OUT)/final/$(DESIGN).def CORNERS=slow MODES=func $(CHECK_VIEWS) > $(VIEWS)/bad/strap.log 2>&1; then echo "check_views passed a LEF with a longer VSS strap"; exit 1; fi
	@grep "^fail check_views .*lef VSS differs from the def's .* TopMetal1 straps in 1 (strap at x = .* um ends at y = .*, the def's at .*)" $(VIEWS)/bad/strap.log
	rm $(VIEWS)/bad/sdc/$(DESIGN)_func.sdc
	{ cat $(VIEWS)/$(DESIGN)_func.sdc; echo "set_input_delay 1.0 -clock clk_core [get_ports llr_ready]"; } > $(VIEWS)/bad/sdc/$(DESIGN)_func.sdc
	@if VIEWS=$(VIEWS)/bad/sdc DEF=$(OUT)/final/$(DESIGN).def CORNERS=slow MODES=func $(CHECK_VIEWS) > $(VIEWS)/bad/sdc.log 2>&1; then echo "check_views passed an SDC naming llr_ready"; exit 1; fi
	@grep "^fail check_views .*sdc func gives 1 warnings.*llr_ready" $(VIEWS)/bad/sdc.log
