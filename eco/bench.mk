ECO2_DIR ?= $(FLOW_ROOT)/build/eco2
ECO2_CONFIG ?= signoff/polonaise_agc_eco2.toml
ECO2_BENCH_CONFIG ?= $(ECO2_CONFIG)
SEED_RUNS = eco/release_1_2/seed_runs.txt
BENCH_FLAGS ?=

.PHONY: eco2-bench eco2-seeds eco2-mutants eco2-reason random-start-eco2

eco2-bench: eco2-copy
	signoff run $(ECO2_BENCH_CONFIG) $(BENCH_FLAGS) --only lock,design,bench --out build/signoff/eco2-bench

eco2-mutants: eco2-copy
	signoff run $(ECO2_BENCH_CONFIG) $(BENCH_FLAGS) --only mutants --out build/signoff/eco2-mutants

# a design file (1) with the bench files of another (2) and the runs of a list (3)
bench_design = $(PYTHON) -B -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    design["bench"]["files"] = json.load(open(sys.argv[2]))["bench"]["files"]; \
    design["bench"]["plusargs"] = open(sys.argv[3]).read().split(chr(10))[:-1]; json.dump(design, sys.stdout, indent=2)'

# canceller_close and canceller_crowded at seeds 1 to 8, one run each
# A bench holds twelve runs at most, so each test's eight runs are judged on a design file of their own.
SEED_TESTS = canceller_close canceller_crowded
eco2-seeds: eco2-copy
	status=0; \
	for test in $(SEED_TESTS); do \
	    grep -- "+test=$$test " $(SEED_RUNS) > $(ECO2_DIR)/seeds_$$test.txt; \
	    $(bench_design) $(ECO2_DIR)/design.json $(ECO2_DIR)/design.json $(ECO2_DIR)/seeds_$$test.txt > $(ECO2_DIR)/seeds_$$test.json; \
	    sed -e "s|^design = .*|design = \"$(ECO2_DIR)/seeds_$$test.json\"|" $(ECO2_BENCH_CONFIG) > $(ECO2_DIR)/seeds_$$test.toml; \
	    signoff run $(ECO2_DIR)/seeds_$$test.toml $(BENCH_FLAGS) --only design,bench --out build/signoff/eco2-seeds-$$test || status=1; \
	done; \
	exit $$status

# the ECO's reason: release 1.2's seed runs on release 1.1's RTL, which must miss in exactly these runs and pass the rest
ECO2_MISSES = test=canceller_close,seed=3 test=canceller_close,seed=4 test=canceller_close,seed=6 test=canceller_crowded,seed=4
eco2-reason: eco-copy eco2-copy
	$(bench_design) $(ECO_DIR)/design.json $(ECO2_DIR)/design.json $(SEED_RUNS) > $(ECO2_DIR)/reason.json
	sed -e 's|^design = .*|design = "$(ECO2_DIR)/reason.json"|' $(ECO2_BENCH_CONFIG) > $(ECO2_DIR)/reason.toml
	signoff run $(ECO2_DIR)/reason.toml $(BENCH_FLAGS) --only bench --out build/signoff/eco2-reason > $(ECO2_DIR)/reason.log 2>&1; \
	missed=$$(sed -n 's|^ *fail run/\([^:]*\):.*|\1|p' $(ECO2_DIR)/reason.log | sort | xargs); \
	expected=$$(echo $(ECO2_MISSES) | tr ' ' '\n' | sort | xargs); \
	status=0; \
	for run in $$(sed -e 's/^+//' -e 's/ +/,/g' $(SEED_RUNS)); do \
	    log="build/signoff/eco2-reason/bench/run.$$run.log"; \
	    case " $$missed " in *" $$run "*) verdict=MISS;; *) verdict=PASS;; esac; \
	    echo "$$verdict $$run"; \
	    grep -E "assigned at|worst|window ending 15|free tone|^MISS|%Error" "$$log" | head -20 | sed -e 's/^/    /'; \
	    if [ $$verdict = MISS ] && ! grep -q "^MISS" "$$log"; then echo "    no MISS line: the run failed for another reason"; status=1; fi; \
	done; \
	grep -E "^(PASS|FAIL) +bench" $(ECO2_DIR)/reason.log || status=1; \
	if [ $$status = 0 ] && [ "$$missed" = "$$expected" ]; then echo "PASS eco2-reason: release 1.1 misses in $$missed"; \
	else echo "FAIL eco2-reason: release 1.1 misses in '$$missed', expected '$$expected'"; exit 1; fi

RANDOM_START_DIR ?= build/random_start/eco2
random-start-eco2: eco2-copy
	bash scripts/random_start.sh $(ECO2_DIR)/design.json $(RANDOM_START_DIR)
