# ==============================================================================
# handoff.mk: checks of the hand-off views
# ==============================================================================

# The views are held to the layout of their stage and to the sign-off run
# that passed it. HANDOFF_SIGNOFF= names another run folder.
HANDOFF_CHECK_DIR ?= $(CHECK_DIR)/handoff
HANDOFF_SIGNOFF   ?= $(SIGNOFF_OUT)
HANDOFF_CHECK      = $(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) \
    --def $(HANDOFF_SOURCE)/bayard_bf.def --netlist $(HANDOFF_SOURCE)/bayard_bf.v --signoff $(HANDOFF_SIGNOFF) \
    --timer "$(CHECK_TIMING)" --cell-liberty '$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib'

.PHONY: check-handoff check-handoff-negative

check-handoff:
	@$(HANDOFF_CHECK) --work $(HANDOFF_CHECK_DIR)/views

# Altered copies of the views, each of which the check must fail.
check-handoff-negative:
	@$(HANDOFF_CHECK) --work $(HANDOFF_CHECK_DIR)/negative --negative
