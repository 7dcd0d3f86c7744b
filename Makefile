BUILD ?= build
FLOWS ?= 1024

.PHONY: all ci

all: ci

-include tools/synth.mk
-include tools/pnr.mk
-include tb/bench.mk
-include murphi/model.mk
