# simulator commands of the scan-shift and reset checks; the targets are in mk/checks.mk

CHECK_THREADS = 4

# $(call check_simulate,BENCH,FOLDER): FOLDER holds files.f and the bench's generated includes.
# Cell timing is left out, so netlists run with zero delay.
check_simulate = $(SIMULATOR) sim --top $(1) --timescale 1ns/1ps -nospecify --seed 1 \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(2)/cache -f $(2)/files.f +incdir+$(2)
