# ============================================================================
# pnr_backend.tcl
# laypnr settings for the stages from the clock tree on
# ============================================================================

# laypnr's repairs buffer nets into and over blocks against crosstalk, which
# no limit of this project asks for and which costs buffers and routing
# tracks around the SRAMs, so these cures stay off. The setting is kept in
# the database for the later stages.
set_signoff_parts -noise_cures 0
