# QRX build. Every result is rebuilt from committed files; build/ holds the databases.
SHELL := /bin/bash
.DEFAULT_GOAL := help

-include tools/tools.mk
-include flow/qrx_pipe/pipe.mk
-include flow/qrx_top/top.mk
-include tb/bench.mk
-include model/model.mk

help:
	@echo "targets: model bench throughput synth-pipe place-pipe synth-top place-top ci-flow signoff"
