# Testbench runs of the project's own, beside the signoff bench

BENCH_RUNS := test=wave32_rate test=virus_workload test=random+seed=1 test=random+seed=2 \
	test=landing test=bank_pressure test=return_bypass test=pending_hold test=core_reset \
	test=reset_pending test=bist_apb test=bist_fault+ram_fault
BENCH_SOURCES := rtl/vrf_pkg.sv $(filter-out rtl/vrf_pkg.sv,$(wildcard rtl/*.sv)) \
	sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv model/vrf_model.sv tb/seginus_vrf_tb.sv
BENCH_THREADS ?= 2

# Every run at one collector entry count: make bench ENTRIES=3
ENTRIES ?= 4

.PHONY: bench bench-entries
bench:
	scripts/run_bench.sh $(ENTRIES) $(BENCH_THREADS) "$(BENCH_RUNS)" $(BENCH_SOURCES)

# The entry counts at the ends of the accepted range
bench-entries:
	$(MAKE) --no-print-directory bench ENTRIES=3
	$(MAKE) --no-print-directory bench ENTRIES=6
