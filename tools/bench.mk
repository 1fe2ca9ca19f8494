# RTL TESTBENCH
# Every run that design.json lists, at one table depth, in the simulator. Sign-off runs the same
# bench at the default depth of 16; `make bench BENCH_DEPTH=64` runs it at the largest.
BENCH_DEPTH ?= 16
BENCH_SEED ?= 1
BENCH_JOBS ?= 4
BENCH_TIMEOUT_S ?= 900
BENCH_DIR = build/bench/depth$(BENCH_DEPTH)
BENCH_FILES = $(shell python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_RUN = timeout $(BENCH_TIMEOUT_S) $(SIM) sim --threads 1 --build-threads 1 --timescale 1ns/1ps -Irtl -Itb \
  $(BENCH_FILES) $(wildcard model/cells/*.sv) model/sram/fakeram_256x128.sv model/sram/fakeram_256x64.sv model/sram/fakeregfile_128x64.sv \
  tb/kdir_tb_depth.sv --top kdir_tb --top kdir_tb_depth -G TXN_DEPTH=$(BENCH_DEPTH) --seed $(BENCH_SEED)

.PHONY: bench

# Each run must exit 0 and print BENCH PASS.
bench:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_TESTS) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  '$(BENCH_RUN) +test={} $(BENCH_ARGS) > $(BENCH_DIR)/{}.log 2>&1; status=$$?; \
	   if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_DIR)/{}.log; then echo "pass {}"; \
	   else echo "FAIL {} (exit $$status), see $(BENCH_DIR)/{}.log"; exit 1; fi'
