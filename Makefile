# Ruteng-POB build

BUILD ?= build
THREADS ?= 4

.PHONY: all model sim signoff clean
all: sim

include mk/*.mk

clean:
	rm -rf $(BUILD)/*
