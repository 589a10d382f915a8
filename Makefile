# ppm_sync build: RTL checks, flow stages of both levels, sign-off and hand-off views

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 8
PYTHON ?= python3

export ROOT BUILD THREADS

.PHONY: all help
all: help

help:
	@echo "make cases | sim | fold-place | sync-place | signoff | views"

-include mk/*.mk
