# ============================================================================
# config_backend.mk
# Flow settings of rim_beam from the clock tree on
# ============================================================================

include $(FLOW_ROOT)/flow/rim_beam/config.mk
include $(FLOW_ROOT)/flow/common/backend_settings.mk

# Scan enable left free after the tree, so that shift paths get hold repair
export BACKEND_FREE_PORTS = scan_en

# Moved in the ECO stage: sign-off's rule check found Metal2 spacing at
# this cell's B1 pin (net12740), which the router's own check passed, and
# rerouting the net alone drew the same access again
export ECO_MOVE_CELLS = _38263_
