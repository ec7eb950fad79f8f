# Run from the repository root as "make -C model" (or "make -f model/Makefile"); products go to build/model.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL := $(ROOT)/model
OUT := $(ROOT)/build/model

CXX ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -I$(MODEL)/include
AR ?= ar

LIB_SRC := $(wildcard $(MODEL)/src/*.cpp)
LIB_OBJ := $(patsubst $(MODEL)/src/%.cpp,$(OUT)/obj/%.o,$(LIB_SRC))
HEADERS := $(wildcard $(MODEL)/include/l1tt/*.h)
LIB := $(OUT)/libl1tt_model.a

TOOLS := $(patsubst $(MODEL)/tools/%.cpp,$(OUT)/%,$(wildcard $(MODEL)/tools/*.cpp))
TESTS := $(patsubst $(MODEL)/tests/%.cpp,$(OUT)/test_%,$(wildcard $(MODEL)/tests/*.cpp))

.PHONY: all lib tools tests test clean
all: lib tools tests

lib: $(LIB)
tools: $(TOOLS)
tests: $(TESTS)

$(OUT)/obj/%.o: $(MODEL)/src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIB): $(LIB_OBJ)
	rm -f $@
	$(AR) rcs $@ $^

$(OUT)/%: $(MODEL)/tools/%.cpp $(LIB) $(HEADERS)
	$(CXX) $(CXXFLAGS) $< $(LIB) -o $@

$(OUT)/test_%: $(MODEL)/tests/%.cpp $(LIB) $(HEADERS)
	$(CXX) $(CXXFLAGS) -I$(MODEL)/tests $< $(LIB) -o $@

# Every test binary runs, and the target fails if any of them fails or if
# there is none to run.
test: $(TESTS)
	@if [ -z "$(TESTS)" ]; then echo "FAIL: no tests in model/tests"; exit 1; fi
	@failed=0; \
	for t in $(TESTS); do \
	  if $$t; then echo "PASS $$(basename $$t)"; else echo "FAIL $$(basename $$t)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed of $(words $(TESTS)) model tests failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(OUT)
