# Timer of the flat checks, included by the Makefile (README.rst says why)

FLAT_TIMER ?= $(PNR) -exit -no_splash -threads $(FLAT_THREADS)
