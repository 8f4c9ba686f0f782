# strict antenna probe
# The kit's antenna deck is copied under build/ with a stricter reading: a
# diffusion protects a gate only on the layers at and above the one that joins
# them, so the rules for protected gates never apply. Each marker is traced to
# its net and to the pin of the cell or macro that holds the gate. The deck
# runs on one thread and took 76 minutes on the final GDS.
ANTENNA_OUT ?= $(OUT)/antenna
ANTENNA_GDS ?= $(OUT)/final/$(DESIGN).gds
ANTENNA_DEF ?= $(OUT)/final/$(DESIGN).def
ANTENNA_TRIAL ?= build/antenna_trial
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: antenna-probe test-antenna-probe antenna-trial

# strict deck, then the deck run when the GDS is newer than its report, then
# the trace; arguments are the folder, GDS, DEF, top cell and the kit's decks
# The edits are counted, so that a changed kit deck stops the probe rather
# than leaving the lenient reading in place.
define antenna_probe
mkdir -p $(1); \
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(5)'|" $(5)/antenna.drc > $(1)/strict.drc.new || exit 1; \
edits=$$(grep -c -e "put('has_diode', 0)" -e '{ "d" => diode, var =>' -e 'area(d) > 0.16 ? 0 : area(#{var})' -e "^script_dir = '" $(1)/strict.drc.new); \
if [ "$$edits" != 4 ]; then echo "fail antenna_probe $$edits of 4 edits took in the kit's antenna deck"; exit 1; fi; \
if cmp -s $(1)/strict.drc.new $(1)/strict.drc; then rm $(1)/strict.drc.new; else mv $(1)/strict.drc.new $(1)/strict.drc; fi; \
if [ ! -f $(2) ]; then echo "fail antenna_probe no GDS $(2)"; exit 1; fi; \
if [ ! $(1)/$(4).lyrdb -nt $(2) ] || [ $(1)/strict.drc -nt $(1)/$(4).lyrdb ]; then \
  rm -f $(1)/$(4).lyrdb; \
  start=$$(date +%s); \
  klayout -b -r $(1)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(4) -rd report=$(abspath $(1))/$(4).lyrdb.new \
    -rd log=$(abspath $(1))/deck_run.log > $(1)/deck.log 2>&1 || { echo "fail antenna_probe deck run stopped, see $(1)/deck.log"; exit 1; }; \
  mv $(1)/$(4).lyrdb.new $(1)/$(4).lyrdb; \
  echo "deck run $$(( $$(date +%s) - start )) s" >> $(1)/deck.log; \
fi; \
ANTENNA_GDS=$(2) ANTENNA_DEF=$(3) ANTENNA_REPORT=$(1)/$(4).lyrdb ANTENNA_TOP=$(4) \
  klayout -b -r scripts/antenna_probe.py > $(1)/trace.txt 2>&1; status=$$?; \
grep -E "^(marker|pass antenna_probe|fail antenna_probe)" $(1)/trace.txt; \
grep -q "^pass antenna_probe" $(1)/trace.txt || status=1; \
grep -q -E "^(pass|fail) antenna_probe" $(1)/trace.txt || echo "fail antenna_probe no verdict, see $(1)/trace.txt"; \
exit $$status
endef

antenna-probe:
	@$(call antenna_probe,$(ANTENNA_OUT),$(ANTENNA_GDS),$(ANTENNA_DEF),$(DESIGN),$(ANTENNA_DECKS))

# the probe must fail on a long unprotected wire, on a missing GDS, on a
# report cut short and on a kit deck that the strict edits no longer fit
ANTENNA_BAD := $(ANTENNA_OUT)/bad

test-antenna-probe:
	@mkdir -p $(ANTENNA_BAD)
	klayout -zz -r flow/gds.py -rd tech_file=$(KIT_PLATFORM)/sg13g2.lyt -rd map_file=$(KIT_PLATFORM)/sg13g2.map \
	  -rd def_file=tests/cases/antenna_long_wire.def -rd design_name=antenna_long_wire \
	  -rd lefs="$(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef" \
	  -rd gds_files=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd out_file=$(ANTENNA_BAD)/antenna_long_wire.gds
	@if ($(call antenna_probe,$(ANTENNA_BAD)/wire,$(ANTENNA_BAD)/antenna_long_wire.gds,tests/cases/antenna_long_wire.def,antenna_long_wire,$(ANTENNA_DECKS))); then \
	  echo "antenna_probe passed a long unprotected wire"; exit 1; fi
	@grep "^fail antenna_probe 2 gates on 1 nets: floating Metal2 ratio" $(ANTENNA_BAD)/wire/trace.txt
	@if ($(call antenna_probe,$(ANTENNA_BAD)/missing,$(ANTENNA_BAD)/missing.gds,tests/cases/antenna_long_wire.def,antenna_long_wire,$(ANTENNA_DECKS))) > $(ANTENNA_BAD)/missing.txt; then \
	  echo "antenna_probe passed a missing GDS"; exit 1; fi
	@grep "^fail antenna_probe no GDS" $(ANTENNA_BAD)/missing.txt
	@mkdir -p $(ANTENNA_BAD)/short
	head -c 4000 $(ANTENNA_BAD)/wire/antenna_long_wire.lyrdb > $(ANTENNA_BAD)/short/antenna_long_wire.lyrdb
	@if ANTENNA_GDS=$(ANTENNA_BAD)/antenna_long_wire.gds ANTENNA_DEF=tests/cases/antenna_long_wire.def \
	  ANTENNA_REPORT=$(ANTENNA_BAD)/short/antenna_long_wire.lyrdb ANTENNA_TOP=antenna_long_wire \
	  klayout -b -r scripts/antenna_probe.py > $(ANTENNA_BAD)/short/trace.txt 2>&1; then \
	  echo "antenna_probe passed a report cut short"; exit 1; fi
	@grep "^fail antenna_probe" $(ANTENNA_BAD)/short/trace.txt
	@mkdir -p $(ANTENNA_BAD)/decks
	sed 's/has_diode/diode_flag/' $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BAD)/decks/antenna.drc
	@if ($(call antenna_probe,$(ANTENNA_BAD)/deck,$(ANTENNA_BAD)/antenna_long_wire.gds,tests/cases/antenna_long_wire.def,antenna_long_wire,$(abspath $(ANTENNA_BAD))/decks)) > $(ANTENNA_BAD)/deck.txt; then \
	  echo "antenna_probe passed a kit deck without its diode flag"; exit 1; fi
	@grep "^fail antenna_probe 3 of 4 edits took in the kit's antenna deck" $(ANTENNA_BAD)/deck.txt

# the repair of flow/antenna.tcl on a copy of the ECO stage's database,
# written to GDS as the final stage does and probed
antenna-trial:
	@test -f $(OUT)/eco/$(DESIGN).odb || { echo "fail antenna_trial no database $(OUT)/eco/$(DESIGN).odb"; exit 1; }
	@mkdir -p $(ANTENNA_TRIAL)/eco
	cp $(OUT)/eco/$(DESIGN).odb $(ANTENNA_TRIAL)/eco/$(DESIGN).odb
	OUT=$(ANTENNA_TRIAL) $(OPENROAD) scripts/antenna_probe.tcl > $(ANTENNA_TRIAL)/trial.log 2>&1 || { tail -20 $(ANTENNA_TRIAL)/trial.log; exit 1; }
	@cat $(ANTENNA_TRIAL)/antenna_trial_times.txt
	@$(call antenna_probe,$(ANTENNA_TRIAL)/antenna,$(ANTENNA_TRIAL)/final/$(DESIGN).gds,$(ANTENNA_TRIAL)/final/$(DESIGN).def,$(DESIGN),$(ANTENNA_DECKS))
