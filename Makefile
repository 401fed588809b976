SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(sort $(filter-out mk/handoff.mk,$(wildcard mk/*.mk)))
include mk/handoff.mk

.PHONY: help
help:
	@echo "make ci          function checks, partition flow to global placement, early checks"
	@echo "make model       protocol and pipeline models (outside CI)"
	@echo "make part-place  partition through placement"
	@echo "make top-place   top through placement"
	@echo "make top-final   top to a routed database and GDS"
	@echo "make signoff     both levels to GDS, sign-off on each, and the own checks"
