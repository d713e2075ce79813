HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_RELEASE = 1.4
HANDOFF_MANIFEST = $(HANDOFF_DIR)/MANIFEST.txt

# Masters whose Liberty has a typical view only. Every timing view of a level that holds one, or
# that holds a block with such views, is listed as an estimate.
HANDOFF_TYPICAL_ONLY = fakeram

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(PNR_ABSTRACT_SOURCE),6_final)
$(error the hand-off takes each level's views from its final database, not from $(PNR_ABSTRACT_SOURCE))
endif
endif

# TOP TYPICAL CORNER
# The top's flow settings list libraries for the slow and fast corners only. Its typical view
# reads the kit's typical cells, the SRAMs, the lane's typical view and the RVT cells of the slow
# list at TT.
$(top_FINAL)/tlsrx_typical.lib: top_FLOW += TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) \
  $$(LANE_ABSTRACT_DIR)/tlsrx_lane_typical.lib $$(subst _SS_,_TT_,$$(RVT_LIBS_SLOW))'
$(top_FINAL)/tlsrx_typical.lib: $(lane_FINAL)/tlsrx_lane_typical.lib

# COLLECTION
# $(1) level, $(2) design name
define handoff_level
$(1)_HANDOFF_VIEWS := $(2).lef $(2)_slow.lib $(2)_typical.lib $(2)_fast.lib
$(1)_HANDOFF_EXPORTS := $(2).v $(2).spef $(2)_func.sdc $(2)_shift.sdc
$(1)_HANDOFF_FILES := $$(addprefix $(HANDOFF_DIR)/$(2)/,$(2).gds $$($(1)_HANDOFF_VIEWS) $$($(1)_HANDOFF_EXPORTS) \
  spare_map.tsv)

$(HANDOFF_DIR)/$(2)/$(2).gds: $$($(1)_EXPORT)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$$(addprefix $(HANDOFF_DIR)/$(2)/,$$($(1)_HANDOFF_VIEWS)): $(HANDOFF_DIR)/$(2)/%: $$($(1)_FINAL)/%
	mkdir -p $$(@D)
	cp $$< $$@

$$(addprefix $(HANDOFF_DIR)/$(2)/,$$($(1)_HANDOFF_EXPORTS)): $(HANDOFF_DIR)/$(2)/%: $$($(1)_EXPORT)/views/%
	mkdir -p $$(@D)
	cp $$< $$@

# The spare map is written from the same final database as the views.
$(HANDOFF_DIR)/$(2)/spare_map.tsv: $$($(1)_FINAL)/6_final.odb scripts/spare_map.tcl
	$$(MAKE) --no-print-directory spare-map-$(1) CHECK_PNR_DIR=$(PNR_DIR)
	mkdir -p $$(@D)
	cp $$($(1)_EXPORT)/spare_map.tsv $$@
endef

$(eval $(call handoff_level,lane,tlsrx_lane))
$(eval $(call handoff_level,top,tlsrx))

# MANIFEST
# The manifest is written afresh on every call, after make has brought each level's layout up to
# date with the checkout, so the checkout's commit is the one that the views belong to.
handoff_row = printf '%-34s %-6s %-11s %-15s %s\n' '$(1)' '$(2)' '$(3)' '$(4)' "$(5)";

# $(1) level, $(2) design name
handoff_rows = printf '%-6s %-62s %-22s %s\n' $(1) $(patsubst $(CURDIR)/%,%,$($(1)_FINAL)/6_final.odb) \
  "$$(date -u -r $($(1)_FINAL)/6_final.odb '+%Y-%m-%d %H:%M UTC')" "$$commit" >> $@.runs; \
  found=$$(grep -cE "^[[:space:]]*($$typical_only)[[:alnum:]_]*[[:space:]]" $(HANDOFF_DIR)/$(2)/$(2).v); \
  [ $$? -le 1 ] || exit 1; note=; \
  if [ "$$found" -gt 0 ]; then note="estimate: SRAM arcs from their typical model"; typical_only="$$typical_only|$(2)"; fi; \
  $(call handoff_row,$(2)/$(2).gds,$(1),layout,-,) \
  $(call handoff_row,$(2)/$(2).lef,$(1),abstract,-,) \
  $(call handoff_row,$(2)/$(2)_slow.lib,$(1),timing,SS with aging,$$note) \
  $(call handoff_row,$(2)/$(2)_typical.lib,$(1),timing,TT,$$note) \
  $(call handoff_row,$(2)/$(2)_fast.lib,$(1),timing,FF,$$note) \
  $(call handoff_row,$(2)/$(2).v,$(1),netlist,-,) \
  $(call handoff_row,$(2)/$(2).spef,$(1),parasitics,SS TT FF,one RC set) \
  $(call handoff_row,$(2)/$(2)_func.sdc,$(1),constraints,func at SS,) \
  $(call handoff_row,$(2)/$(2)_shift.sdc,$(1),constraints,shift at SS,) \
  $(call handoff_row,$(2)/spare_map.tsv,$(1),spare map,-,spares and ties with cluster and clock)

$(HANDOFF_MANIFEST): $(lane_HANDOFF_FILES) $(top_HANDOFF_FILES) FORCE
	@commit="$$(git -C $(CURDIR) describe --always --dirty)" || { echo "the manifest needs the commit of a git checkout" >&2; exit 1; }; \
	typical_only="$(HANDOFF_TYPICAL_ONLY)"; \
	rm -f $@ $@.runs $(HANDOFF_DIR)/SHA256SUMS; \
	{ $(call handoff_rows,lane,tlsrx_lane) $(call handoff_rows,top,tlsrx) } > $@.files; \
	{ echo "Hand-off views of tlsrx and its lane block, tlsrx_lane, release $(HANDOFF_RELEASE)"; echo; \
	  echo "Checkout $$commit, commit $$(git -C $(CURDIR) rev-parse HEAD)."; \
	  echo "Collected $$(date -u '+%Y-%m-%d %H:%M UTC') by make handoff."; \
	  changes="$$(git -C $(CURDIR) status --porcelain -- . ':!build')"; \
	  if [ -n "$$changes" ]; then echo "Changes not in that commit:"; echo "$$changes"; fi; echo; \
	  echo "Every view of a level comes from its final database:"; echo; \
	  printf '%-6s %-62s %-22s %s\n' level database written checkout; cat $@.runs; echo; \
	  printf '%-34s %-6s %-11s %-15s %s\n' file level view "corner or mode" note; cat $@.files; echo; \
	  echo "Each timing view was written in a session of its own corner, from the constraints"; \
	  echo "without the port driving cell. The derates of constraints/long_life.sdc, with the 6%"; \
	  echo "aging at SS, lie in the views' timing checks. The view writer leaves derates out of"; \
	  echo "the output and clock-tree arcs (a doubled late derate left those arcs of the lane's"; \
	  echo "SS view unchanged), so the level above must apply long_life.sdc to the block, as the"; \
	  echo "top does to its lanes. The kit has one set of RC rules, so one extraction of each"; \
	  echo "level serves SS, TT and FF, as in sign-off. The SRAMs have a typical Liberty view"; \
	  echo "only, and every timing view that rests on them is an estimate. Each spare map lists"; \
	  echo "the level's spare cells and ties by cluster, with their place in um and the clock net"; \
	  echo "of each spare flip-flop. SHA256SUMS holds the checksum of each file."; } | sed 's/ *$$//' > $@.new
	rm -f $@.runs $@.files
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(lane_HANDOFF_FILES) $(top_HANDOFF_FILES)) > SHA256SUMS
	mv $@.new $@
	cat $@

.PHONY: handoff
handoff: $(HANDOFF_MANIFEST)
