# extended-life metal-fix revision
# the metal-fix revision's ECO, checks and proof on a copy of the extended-life revision's
# routed database, timed with that revision's constraints and held to its transition limit
EXT_METAL_FIX_BASE_DIR ?= $(ECO_DIR)
EXT_METAL_FIX_ECO_DIR ?= $(CURDIR)/build/extended_metal_fix_eco
# a stacked gate of strength 1 reaches about 125 to 150 um of routed wire within 0.8 ns at the
# slow corner, so the reach in a straight line is shorter and leaves room for a detour
EXT_METAL_FIX_REACH := 110

# the stamp stays in the base's stamp folder, as the metal-fix revision's does, so that the
# proof's sub-make with its own STAMPS does not redo the ECO
EXT_METAL_FIX_STAMP := build/stamps/extended-metal-fix-eco.sha256

EXT_METAL_FIX_SETTINGS = METAL_FIX_BASE_DIR=$(EXT_METAL_FIX_BASE_DIR) METAL_FIX_ECO_DIR=$(EXT_METAL_FIX_ECO_DIR) \
  METAL_FIX_STAMP=$(EXT_METAL_FIX_STAMP) METAL_FIX_SDC_DIR=$(ECO_DIR)/constraints METAL_FIX_REACH=$(EXT_METAL_FIX_REACH)

.PHONY: extended-metal-fix-eco extended-metal-fix-checks extended-metal-fix-equivalence-eco extended-metal-fix-scan-flush
extended-metal-fix-eco: $(ECO_SDC) $(EXT_METAL_FIX_BASE_DIR)/6_final.odb $(EXT_METAL_FIX_BASE_DIR)/6_final.def
	$(MAKE) --no-print-directory metal-fix-eco $(EXT_METAL_FIX_SETTINGS)

# the metal-fix checks against the extended-life revision, then the extended-life ECO's own
# targets against the base for both changes together; the spare checks (pins and the ties'
# wiring) are left out there, since this revision uses spares by design, and the metal-fix
# wiring check fails on any net rerouted with its pins unchanged against the extended-life
# revision
EXT_METAL_FIX_REVISION_CHECKS = $(shell $(PYTHON) -B -c 'import sys; sys.path.insert(0, "eco"); import check_revision; \
  print(" ".join(name for name in check_revision.CHECKS if name not in ("spares", "spare_wiring")))')

extended-metal-fix-checks: extended-metal-fix-eco
	$(MAKE) --no-print-directory metal-fix-checks $(EXT_METAL_FIX_SETTINGS)
	@test -n "$(EXT_METAL_FIX_REVISION_CHECKS)" || { echo "extended-metal-fix-checks: no checks read from eco/check_revision.py"; exit 1; }
	$(PYTHON) eco/check_revision.py --start $(ECO_BASE_DIR)/6_final.def --revision $(EXT_METAL_FIX_ECO_DIR)/6_final.def \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --check ,$(EXT_METAL_FIX_REVISION_CHECKS))

# the routed netlist through its scan chains; its proof against the patched RTL is
# extended-metal-fix-equivalence-eco in tools/tools.mk
extended-metal-fix-scan-flush: extended-metal-fix-eco
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(EXT_METAL_FIX_ECO_DIR)/6_final.v \
	  SCAN_DIR=$(EXT_METAL_FIX_ECO_DIR)/scan_flush
