# Release 2.0 hand-off: the views of the 2.0 layouts in a folder of their
# own, shipped and timed with the tile's own constraints and the engine's
# unchanged ones. Included by flow/rel20/rules.mk.

REL20_HANDOFF = HANDOFF_SOURCE=$(REL20_PHYS) HANDOFF_DIR=$(REL20_DIR)/handoff \
	HANDOFF_WORK=$(REL20_DIR)/handoff_work/views

.PHONY: rel20-handoff rel20-handoff-check rel20-handoff-selftest rel20-handoff-lef-check
rel20-handoff rel20-handoff-check rel20-handoff-selftest rel20-handoff-lef-check:
	$(rel20_make) $(REL20_HANDOFF) $(patsubst rel20-%,%,$@)
