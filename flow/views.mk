# hand-off views, one corner to a session
# With several corners loaded, the fast model takes the slow corner's clock
# to output and hides hold misses at the top.
views: $(OUT)/views/$(DESIGN)_fast.lib

$(OUT)/views/$(DESIGN)_slow.lib: $(OUT)/final/$(DESIGN).gds flow/views.tcl
	@mkdir -p $(OUT)/views
	CORNERS=slow $(OPENROAD) flow/views.tcl > $(OUT)/views/slow.log 2>&1 || { tail -20 $(OUT)/views/slow.log; exit 1; }
	for mode in func shift; do \
	  MODE=$$mode CORNERS=slow $(OPENROAD) flow/sdc_view.tcl > $(OUT)/views/sdc_$$mode.log 2>&1 || { tail -20 $(OUT)/views/sdc_$$mode.log; exit 1; }; \
	done

$(OUT)/views/$(DESIGN)_typical.lib: $(OUT)/views/$(DESIGN)_slow.lib
	CORNERS=typical $(OPENROAD) flow/views.tcl > $(OUT)/views/typical.log 2>&1 || { tail -20 $(OUT)/views/typical.log; exit 1; }

$(OUT)/views/$(DESIGN)_fast.lib: $(OUT)/views/$(DESIGN)_typical.lib
	CORNERS=fast $(OPENROAD) flow/views.tcl > $(OUT)/views/fast.log 2>&1 || { tail -20 $(OUT)/views/fast.log; exit 1; }
