# Hand-off views of both levels, one folder a level, read back before they go out

HANDOFF := $(BUILD)/handoff
TOP_VIEW_DIR := $(TOP)/views
TOP_VIEWS := $(TOP_VIEW_DIR)/lpm_cluster.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/lpm_cluster_$(corner).lib)

.PHONY: views-top handoff

views-top: $(TOP_VIEWS)

# netlists, written beside the final databases
$(BUILD)/lpm_tile/final.v: $(BUILD)/lpm_tile/final.odb ;
$(TOP)/final.v: $(TOP)/final.odb ;

# cluster abstract and timing views, one corner a session as for the tile
$(eval $(call stage_hash,lpm_cluster,abstract,$(TOP_SETTINGS) flow/top/abstract.tcl $(TOP)/final.odb))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stage_hash,lpm_cluster,views_$(corner),$(TOP_SETTINGS) flow/top/views.tcl \
  $(SDC_lpm_cluster) constraints/lpm_cluster.func_scan.sdc constraints/lpm_cluster.tile_ties.sdc \
  $(TILE_VIEW_DIR)/lpm_tile_$(corner).lib $(TOP)/final.odb)))

$(TOP_VIEW_DIR)/lpm_cluster.lef: $(TOP)/abstract.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/abstract)

# The tile instances are timed with the tile's view of the same corner.
$(TOP_VIEW_DIR)/lpm_cluster_%.lib: $(TOP)/views_%.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/views,top/views_$*,VIEW_CORNER=$* TILE_VIEW_LIBERTY=$(TILE_VIEW_DIR)/lpm_tile_$*.lib)

# copies into the hand-off folders
define copy_view
mkdir -p $(@D)
cp $< $@
endef

# handoff_level: level, folder of its abstract and timing views, its SDC files
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	$$(copy_view)

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	$$(copy_view)

$(HANDOFF)/$(1)/$(1).lef: $(2)/$(1).lef
	$$(copy_view)

$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/$(1)_%.lib
	$$(copy_view)

# the parasitics come from the same session as the timing view
$(HANDOFF)/$(1)/$(1)_%.spef: $(2)/$(1)_%.lib
	mkdir -p $$(@D)
	cp $(2)/$(1)_$$*.spef $$@

$(HANDOFF)/$(1)/%.sdc: constraints/%.sdc
	$$(copy_view)

HANDOFF_VIEWS += $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) $(3))
endef

$(eval $(call handoff_level,lpm_tile,$(TILE_VIEW_DIR),lpm_tile.func.sdc lpm_tile.shift.sdc))
$(eval $(call handoff_level,lpm_cluster,$(TOP_VIEW_DIR),lpm_cluster.func.sdc lpm_cluster.func_scan.sdc lpm_cluster.tile_ties.sdc lpm_cluster.shift.sdc))

# read-back checks
HANDOFF_CHECKS := scripts/handoff_check.sh scripts/handoff_lef.tcl scripts/handoff_sta.tcl scripts/handoff_gds.py \
  flow/lpm_tile.cfg.tcl flow/lpm_cluster.cfg.tcl flow/asap7.tcl
$(eval $(call stage_hash,handoff,checks,$(HANDOFF_CHECKS) $(HANDOFF_VIEWS) $(BUILD)/lpm_tile/final.def $(TOP)/final.def))

# A failed report is kept for reading and dated back, so that the next run checks again.
.PRECIOUS: $(HANDOFF)/checks.rpt
$(HANDOFF)/checks.rpt: $(HANDOFF)/checks.hash | $(LIB_DIR)/.done
	OPENROAD=$(OPENROAD) YOSYS=$(YOSYS) $(PIN) $(NICE) scripts/handoff_check.sh $(HANDOFF) $(BUILD) > $@ 2>&1 \
	  || { touch -d @0 $@; grep -E '^FAIL|checks:' $@; exit 1; }

handoff: $(HANDOFF)/checks.rpt
	@tail -1 $<
