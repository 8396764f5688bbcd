# Tool commands, options and versions for the Makefile

PNR ?= laypnr
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -no_splash -no_init -exit -threads $(PNR_THREADS)

SYNTH ?= gatesyn
SIM ?= poppy
EQUIV ?= eqcheck
