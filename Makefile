# Poplar-CCU build: RTL checks, benches, models, flow and sign-off

SHELL := /bin/bash
BUILD := build

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
