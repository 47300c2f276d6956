# Repair at global route aims at this stage's own setup margin.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
