# Alderamin-LPM build
# make ci-flow and make ci-equiv are what CI runs; the stage rules live in tools/flow.mk.

.DEFAULT_GOAL := all

include tools/flow.mk

.PHONY: all
all: pipe-place views top-place pictures
