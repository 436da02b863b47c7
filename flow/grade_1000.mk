# ---------------------------------------------------------------------------
# grade_1000.mk
# Build settings of the 1.0 GHz grade
# ---------------------------------------------------------------------------

# Included by the Makefile ahead of its own settings, which take these in
# place of the 900 MHz grade's.

GRADE_BUILD  := build/1000
GRADE_SUFFIX := _1000

# Seven threads, so that both grades build side by side on fifteen cores
THREADS ?= 7
