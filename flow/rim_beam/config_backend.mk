# ============================================================================
# config_backend.mk
# Flow settings of rim_beam from the clock tree on
# ============================================================================

include $(FLOW_ROOT)/flow/rim_beam/config.mk
include $(FLOW_ROOT)/flow/common/backend_settings.mk

# Scan enable left free after the tree, so that shift paths get hold repair
export BACKEND_FREE_PORTS = scan_en

