# Final GDS with seal ring and fill

GDS_DATABASE ?= $(FLOW_BUILD)/6_final.odb
GDS_THREADS ?= 4
GDS_BUILD = build/gds
GDS_NAME = $(basename $(notdir $(GDS_DATABASE)))
GDS_WORK = $(GDS_BUILD)/$(GDS_NAME)
GDS_RESULT = $(if $(filter $(FLOW_BUILD)/6_final.odb,$(GDS_DATABASE)),$(FLOW_BUILD)/6_final.gds,$(GDS_BUILD)/$(GDS_NAME).gds)
GDS_TIMER = /usr/bin/time -f "$@ %e s %M KB" -a -o $(GDS_BUILD)/stage_times.txt
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)

.PHONY: flow-gds gds-density-case

flow-gds: $(GDS_RESULT)

# Views
# The LEF and GDS lists come from the platform and flow/config.mk, as ORFS
# sees them.
$(GDS_WORK)/views.sh: flow/config.mk
	mkdir -p $(@D)
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-GDS_FILES \
	  print-KLAYOUT_TECH_FILE print-GDS_ALLOW_EMPTY print-DESIGN_NAME \
	  | sed -n 's/^\([A-Z_]*\): *\(.*\)$$/\1="\2"/p' > $@.new
	test $$(wc -l < $@.new) -eq 7
	mv $@.new $@

# DEF of the database
$(GDS_WORK)/$(GDS_NAME).def: $(GDS_DATABASE) flow/gds/write_def.tcl
	mkdir -p $(@D)
	GDS_DATABASE=$< GDS_DEF=$@ $(GDS_TIMER) openroad -exit -no_init flow/gds/write_def.tcl > $(GDS_WORK)/write_def.log 2>&1

# Cells, pads, bond pads and SRAMs merged with the DEF
$(GDS_WORK)/merged.gds: $(GDS_WORK)/$(GDS_NAME).def $(GDS_WORK)/views.sh flow/gds/merge.py
	source $(GDS_WORK)/views.sh && $(GDS_TIMER) klayout -zz -r flow/gds/merge.py \
	  -rd def_file=$< -rd "lef_files=$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" -rd "gds_files=$$GDS_FILES" \
	  -rd tech_file=$$KLAYOUT_TECH_FILE -rd design_name=$$DESIGN_NAME -rd "allow_empty=$$GDS_ALLOW_EMPTY" \
	  -rd out_file=$@ > $(GDS_WORK)/merge.log 2>&1 || { tail -20 $(GDS_WORK)/merge.log; exit 1; }
	grep "^Vias\|^Placed" $(GDS_WORK)/merge.log

# Seal ring
# The ring fills the outer margin that the floorplan leaves (IO_SEALRING_OFFSET).
# The PCell's w runs along y, so the die height goes in as the width.
$(GDS_WORK)/sealring.gds: $(GDS_WORK)/$(GDS_NAME).def
	read -r left bottom width height < <(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$3 / unit, $$4 / unit, ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $<) && \
	$(KIT_ENV) $(GDS_TIMER) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$height -rd height=$$width -rd offset_x=$$left -rd offset_y=$$bottom -rd output=$@ \
	  > $(GDS_WORK)/sealring.log 2>&1
	test -s $@

# Seal ring and fill
# Notches of the routed metal, filled in the top cell (flow/gds/notch.py)
$(GDS_WORK)/patched.gds: $(GDS_WORK)/merged.gds flow/gds/notch.py
	$(GDS_TIMER) klayout -zz -r flow/gds/notch.py -rd in_file=$< -rd out_file=$@ -rd threads=$(GDS_THREADS) \
	  > $(GDS_WORK)/notch.log 2>&1 || { tail -20 $(GDS_WORK)/notch.log; exit 1; }
	cat $(GDS_WORK)/notch.log

$(GDS_WORK)/filled.gds: $(GDS_WORK)/patched.gds $(GDS_WORK)/sealring.gds flow/gds/fill.py
	$(GDS_TIMER) klayout -zz -r flow/gds/fill.py -rd in_file=$< -rd seal_file=$(GDS_WORK)/sealring.gds \
	  -rd out_file=$@ -rd threads=$(GDS_THREADS) > $(GDS_WORK)/fill.log 2>&1 || { tail -20 $(GDS_WORK)/fill.log; exit 1; }
	cat $(GDS_WORK)/fill.log

# Density check, then the product
# An older product is removed first, so that a failed check leaves none.
$(GDS_RESULT): $(GDS_WORK)/filled.gds flow/gds/check_density.sh flow/gds/density_view.py flow/gds/density_report.py
	rm -f $@
	GDS_THREADS=$(GDS_THREADS) $(GDS_TIMER) flow/gds/check_density.sh $< $(GDS_WORK)/density
	cp $< $@

# The same density check must fail on a GDS without TopMetal2 fill, on TM2.c
gds-density-case: $(GDS_WORK)/filled.gds
	mkdir -p $(GDS_BUILD)/cases
	klayout -zz -r tests/cases/no_topmetal2_fill/strip_fill.py -rd in_file=$< \
	  -rd out_file=$(GDS_BUILD)/cases/no_topmetal2_fill.gds
	if GDS_THREADS=$(GDS_THREADS) flow/gds/check_density.sh $(GDS_BUILD)/cases/no_topmetal2_fill.gds \
	    $(GDS_BUILD)/cases/no_topmetal2_fill > $(GDS_BUILD)/cases/no_topmetal2_fill.log 2>&1; then \
	  echo "check_density passed a GDS without TopMetal2 fill"; exit 1; \
	fi
	grep "DENSITY FAIL .*TM2.c" $(GDS_BUILD)/cases/no_topmetal2_fill.log
