# Lamballe-AMU build
SHELL := /bin/bash
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all test lint model synth place signoff clean

all: test

-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk

clean:
	rm -rf build/*
