# Alderamin-LPM build
# make ci-flow and make ci-equiv are what CI runs; the stage rules live in tools/flow.mk.

.DEFAULT_GOAL := all

include tools/flow.mk

.PHONY: all signoff signoff-pipe signoff-pipe-quick signoff-top
all: pipe-gds views top-gds pictures

# sign-off, one whole run at a time; the quick run judges timing between layouts
SIGNOFF_JOBS := 4

signoff-pipe-quick: $(PIPE)/6_final.gds
	signoff run signoff/lpm_pipe.toml --only slack,electrical,clocks --out $(BUILD)/signoff_pipe_quick

signoff-pipe: $(PIPE)/6_final.gds
	signoff run signoff/lpm_pipe.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP)/6_final.gds $(VIEW_FILES)
	signoff run signoff/lpm_top.toml -j $(SIGNOFF_JOBS)

signoff: signoff-pipe
	$(MAKE) signoff-top

include ci.mk
