# =============================================================================
# model.mk : reference model, vector files and model self-check
# =============================================================================

CC     ?= gcc
CFLAGS ?= -O2 -std=c11 -Wall

MODEL_BUILD  := build/model
MODEL_CASES  := tests/cases
MODEL_HEADER := model/vdiv_model.h

.PHONY: model cases model-check

# Build
model: $(MODEL_BUILD)/gen_cases $(MODEL_BUILD)/check_model

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.o: model/%.c $(MODEL_HEADER) | $(MODEL_BUILD)
	$(CC) $(CFLAGS) -c -o $@ $<

$(MODEL_BUILD)/gen_cases: $(MODEL_BUILD)/gen_cases.o $(MODEL_BUILD)/vdiv_model.o
	$(CC) $(CFLAGS) -o $@ $^

$(MODEL_BUILD)/check_model: $(MODEL_BUILD)/check_model.o $(MODEL_BUILD)/vdiv_model.o
	$(CC) $(CFLAGS) -o $@ $^ -lm

# Vector files
cases: $(MODEL_BUILD)/gen_cases
	mkdir -p $(MODEL_CASES)
	$(MODEL_BUILD)/gen_cases $(MODEL_CASES)

# Self-check
# The planted run must exit 1 with a FAIL line. Any other outcome, a crash
# included, means the check itself is broken.
model-check: $(MODEL_BUILD)/check_model
	$(MODEL_BUILD)/check_model
	$(MODEL_BUILD)/check_model --plant > $(MODEL_BUILD)/planted.log; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL' $(MODEL_BUILD)/planted.log; then \
	    echo "planted fault detected"; \
	else \
	    echo "planted fault not detected (exit $$status)"; \
	    exit 1; \
	fi

# Vectors of the divide-by-zero ECO of release 1.3, with the flag of each
# beat. The files of tests/cases come out byte-identical beside them.
.PHONY: eco-cases

eco-cases: $(MODEL_BUILD)/gen_cases
	mkdir -p eco/cases
	$(MODEL_BUILD)/gen_cases $(MODEL_CASES) eco/cases
