# ============================================================================
# Makefile
# Intermediate port unit testbench
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/intermediate/sim

SOURCES := $(ROOT)/tests/unit/intermediate/tb_intermediate.sv \
           $(ROOT)/rtl/lbs_intermediate.v

FREE_LIST_SOURCES := $(ROOT)/tests/unit/intermediate/tb_free_list.sv \
                     $(ROOT)/rtl/lbs_free_list.v

DEPTHS := 16 32 48
TILES  := 0 1 2 3

# Each fault and the message that must stop the run
FAULTS := queue:push.into.a.full.queue \
          empty:pop.from.an.empty.queue \
          alloc:allocation.from.an.empty.free.list \
          twice:allocated.twice \
          double:double.free \
          bank:bank.read.and.written \
          overlap:residue.read.of.the.entry.being.written \
          count:disagrees.with.bitmap \
          bitmap:lacks.destination \
          dest:copy.destination \
          launch:in.the.wrong.cycle \
          rotation:beat.0.in.an.odd.cycle \
          beat1:beat.1.missing \
          noflush:lacks.destination\|disagrees.with.bitmap \
          data:BENCH.ERROR.*data.differs

.PHONY: all lint sim faults clean

all: lint sim faults

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl -I$(ROOT)/models --top-module lbs_intermediate $(ROOT)/rtl/lbs_intermediate.v
	$(foreach depth,$(DEPTHS),verilator --lint-only -Wall -I$(ROOT)/rtl -I$(ROOT)/models -GQUEUE_DEPTH=$(depth) --top-module lbs_intermediate $(ROOT)/rtl/lbs_intermediate.v &&) true

$(BUILD)/depth%/sim: $(SOURCES) $(wildcard $(ROOT)/rtl/*.v)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -GQUEUE_DEPTH=$* \
	  --top-module tb_intermediate -I$(ROOT)/rtl -I$(ROOT)/models \
	  --Mdir $(BUILD)/depth$* -o sim $(SOURCES) > $(BUILD)/build_depth$*.log

$(BUILD)/free_list/sim: $(FREE_LIST_SOURCES)
	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
	  --top-module tb_free_list --Mdir $(BUILD)/free_list -o sim \
	  $(FREE_LIST_SOURCES) > $(BUILD)/build_free_list.log

sim: $(foreach depth,$(DEPTHS),$(BUILD)/depth$(depth)/sim) $(BUILD)/free_list/sim
	$(BUILD)/free_list/sim > $(BUILD)/run_free_list.log && \
	  grep -q '^PASS' $(BUILD)/run_free_list.log && \
	  grep 'allocations' $(BUILD)/run_free_list.log
	$(foreach depth,$(DEPTHS),$(foreach tile,$(TILES), \
	  $(BUILD)/depth$(depth)/sim +tile=$(tile) > $(BUILD)/run_d$(depth)_t$(tile).log && \
	  grep -q '^PASS' $(BUILD)/run_d$(depth)_t$(tile).log && \
	  grep '^tile\|^copies\|^largest' $(BUILD)/run_d$(depth)_t$(tile).log | tail -3 &&)) true

# A fault run passes when the simulation stops with its own message.
faults: $(BUILD)/depth32/sim $(BUILD)/free_list/sim
	! $(BUILD)/free_list/sim +fault=order +verilator+error+limit+10 > $(BUILD)/fault_order.log 2>&1 && \
	  grep -q 'BENCH ERROR.*allocated [0-9]*, expected' $(BUILD)/fault_order.log && \
	  echo 'fault order caught'
	$(foreach entry,$(FAULTS), \
	  ! $(BUILD)/depth32/sim +fault=$(word 1,$(subst :, ,$(entry))) > $(BUILD)/fault_$(word 1,$(subst :, ,$(entry))).log 2>&1 && \
	  grep -q '$(word 2,$(subst :, ,$(entry)))' $(BUILD)/fault_$(word 1,$(subst :, ,$(entry))).log && \
	  echo 'fault $(word 1,$(subst :, ,$(entry))) caught' &&) true

clean:
	rm -rf $(BUILD)
