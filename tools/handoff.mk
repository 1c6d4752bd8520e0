# Standalone timing of the hand-off in laypnr, against sign-off's figures: make handoff-check

HANDOFF_TIMER := laypnr -exit -no_splash -threads 4

.PHONY: handoff-check
handoff-check: $(HANDOFF)/MANIFEST flow/handoff/check_standalone.py flow/handoff/check_standalone.tcl
	@python3 flow/handoff/check_standalone.py --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
	    --timer "$(HANDOFF_TIMER)" --work $(HANDOFF_WORK)/check \
	    --libs-SS "$(call handoff_cell_libs,SS)" --libs-FF "$(call handoff_cell_libs,FF)" \
	    --macro-libs "$(HANDOFF_MACRO_LIBS)"
