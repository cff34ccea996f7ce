# Views of both levels for chip integration, in build/views/LEVEL, written from the final databases.
# The flow's results folders are only read.
VIEWS = build/views
VIEW_LEVELS = corr_array frieze_corr
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift capture
VIEW_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# kit Liberty by corner
PDK_ROOT ?= /opt/pdk
VIEW_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEW_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEW_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
VIEW_CELLS_slow = $(VIEW_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
VIEW_CELLS_typ = $(VIEW_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
VIEW_CELLS_fast = $(VIEW_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEW_PADS_slow = $(VIEW_KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib
VIEW_PADS_typ = $(VIEW_KIT_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib
VIEW_PADS_fast = $(VIEW_KIT_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
VIEW_SRAMS_slow = $(foreach sram,$(VIEW_SRAMS),$(VIEW_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)
VIEW_SRAMS_typ = $(foreach sram,$(VIEW_SRAMS),$(VIEW_SRAM_LIB)/$(sram)_typ_1p20V_25C.lib)
VIEW_SRAMS_fast = $(foreach sram,$(VIEW_SRAMS),$(VIEW_SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib)

# Liberty of each level at a corner, the top's with the array's own view
corr_array_libs = $(VIEW_CELLS_$(1))
frieze_corr_libs = $(VIEW_CELLS_$(1)) $(VIEW_PADS_$(1)) $(VIEW_SRAMS_$(1)) $(VIEWS)/corr_array/corr_array_$(1).lib
corr_array_needs =
frieze_corr_needs = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/corr_array/corr_array_$(corner).lib)

# clock-only constraints of the timing models
corr_array_model_sdc = constraints/corr_array/abstract.sdc
frieze_corr_model_sdc = flow/frieze_corr/timing_model.sdc

# SPEF of each corner from sign-off's own extraction of the final database, which scales the kit's
# single set of rules by corner
VIEW_SIGNOFF_CORNER_slow = slow_1p08V_125C
VIEW_SIGNOFF_CORNER_typ = typ_1p20V_25C
VIEW_SIGNOFF_CORNER_fast = fast_1p32V_m40C
view_parasitics = $(VIEWS)/parasitics/$(1)
view_spef = $(VIEWS)/$(1)/$(1)_$(2).spef

VIEW_SCRIPTS = $(addprefix flow/common/,view_lef.tcl view_netlist.tcl view_liberty.tcl view_sdc.tcl)

# One openroad session, its log in build/views/logs. A warning fails the view too, since a name
# that matches nothing only warns and its constraint is dropped.
view_openroad = $(VIEW_OPENROAD) flow/common/$(1) > $(VIEWS)/logs/$(2).log 2>&1 \
  || { tail -20 $(VIEWS)/logs/$(2).log; rm -f $@.part; echo "Error: $(2) failed, log in $(VIEWS)/logs/$(2).log" >&2; exit 1; }; \
  if grep '^\[WARNING' $(VIEWS)/logs/$(2).log; then rm -f $@.part; echo "Error: $(2) warned" >&2; exit 1; fi

VIEW_FILES = $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEWS)/$(level)/$(level), \
  .gds .lef .v $(VIEW_CORNERS:%=_%.spef) $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc)))

.PHONY: views
views: $(VIEW_FILES)
	@echo "views:"
	@stat -c '%s %n' $^ | numfmt --to=iec --suffix=B --padding=8 --field=1

# a level's views are redone when its scripts or constraints change in content
$(VIEWS)/stamps/%.sum: FORCE
	@$(FINGERPRINT) $@ flow/$*/config.mk "corners" flow/views.mk $(VIEW_SCRIPTS) $($*_model_sdc) \
	  $(sort $(wildcard constraints/$*/*.sdc)) /opt/signoff/sdc.tcl

define level_views
$(VIEWS)/$(1)/$(1).gds: build/$(1)/$(ORFS_RESULTS)/6_final.gds build/$(1)/final.odb
	@mkdir -p $$(@D)
	@echo "copy $$< to $$@"
	@cp $$< $$@.part && mv $$@.part $$@

$(call view_parasitics,$(1))/done: build/$(1)/final.odb
	@mkdir -p $$(@D)
	signoff run signoff/$(1).toml --only parasitics -D database=build/$(1)/final.odb -j 3 --out $$(@D)
	@touch $$@

$(VIEWS)/$(1)/$(1)_%.spef: $(call view_parasitics,$(1))/done
	@mkdir -p $$(@D)
	@echo "copy sign-off's $$(VIEW_SIGNOFF_CORNER_$$*) SPEF to $$@"
	@cp $(call view_parasitics,$(1))/parasitics/$$(VIEW_SIGNOFF_CORNER_$$*).spef $$@.part && mv $$@.part $$@

$(VIEWS)/$(1)/$(1).lef: build/$(1)/final.odb $(VIEWS)/stamps/$(1).sum
	@mkdir -p $$(@D) $(VIEWS)/logs
	@echo "write $$@"
	@VIEW_ODB=$$< VIEW_OUT=$$@.part $$(call view_openroad,view_lef.tcl,$(1)_lef)
	@mv $$@.part $$@

$(VIEWS)/$(1)/$(1).v: build/$(1)/final.odb $(VIEWS)/stamps/$(1).sum
	@mkdir -p $$(@D) $(VIEWS)/logs
	@echo "write $$@"
	@VIEW_ODB=$$< VIEW_OUT=$$@.part $$(call view_openroad,view_netlist.tcl,$(1)_netlist)
	@mv $$@.part $$@

$(VIEWS)/$(1)/$(1)_%.lib: build/$(1)/final.odb $(VIEWS)/$(1)/$(1)_%.spef $(VIEWS)/stamps/$(1).sum $($(1)_needs)
	@mkdir -p $$(@D) $(VIEWS)/logs
	@echo "write $$@"
	@VIEW_LIBS="$$(call $(1)_libs,$$*)" VIEW_ODB=$$< VIEW_SPEF=$(VIEWS)/$(1)/$(1)_$$*.spef VIEW_SDC=$($(1)_model_sdc) \
	  VIEW_LIBRARY=$(1)_$$* VIEW_OUT=$$@.part $$(call view_openroad,view_liberty.tcl,$(1)_$$*_lib)
	@mv $$@.part $$@

$(VIEWS)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc build/$(1)/final.odb $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(1),$(corner))) \
  $(VIEWS)/stamps/$(1).sum $($(1)_needs)
	@mkdir -p $$(@D) $(VIEWS)/logs
	@echo "write $$@"
	@VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_LIBS_SLOW="$$(call $(1)_libs,slow)" VIEW_LIBS_TYP="$$(call $(1)_libs,typ)" \
	  VIEW_LIBS_FAST="$$(call $(1)_libs,fast)" VIEW_ODB=build/$(1)/final.odb VIEW_SPEF_SLOW=$(call view_spef,$(1),slow) \
	  VIEW_SPEF_TYP=$(call view_spef,$(1),typ) VIEW_SPEF_FAST=$(call view_spef,$(1),fast) \
	  VIEW_SDC=$$< VIEW_OUT=$$@.part $$(call view_openroad,view_sdc.tcl,$(1)_$$*_sdc)
	@mv $$@.part $$@
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))
