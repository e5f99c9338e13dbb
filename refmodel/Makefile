BUILD ?= ../build/refmodel
CXXFLAGS = -std=c++17 -O2 -Wall -Wextra
TIMEOUT ?= 120

.PHONY: all test mutant clean

all: $(BUILD)/libhr_ref.a $(BUILD)/test_ref

test: $(BUILD)/test_ref
	timeout $(TIMEOUT) $<

# A library built with the AES polynomial must fail the tests. Exit code 1 with a
# count line is required, so a crash or a timeout fails this target too.
mutant: $(BUILD)/test_ref_mutant
	@timeout $(TIMEOUT) $< > $(BUILD)/mutant.out; status=$$?; \
	tail -n 60 $(BUILD)/mutant.out; \
	if [ $$status -eq 1 ] && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BUILD)/mutant.out; then \
		echo "mutant detected"; \
	else \
		echo "mutant NOT detected (exit $$status)"; exit 1; \
	fi

$(BUILD):
	mkdir -p $@

$(BUILD)/hr_ref.o: hr_ref.cpp hr_ref.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

$(BUILD)/libhr_ref.a: $(BUILD)/hr_ref.o
	$(AR) rcs $@ $^

$(BUILD)/test_ref: test_ref.cpp hr_ref.h $(BUILD)/libhr_ref.a
	$(CXX) $(CXXFLAGS) -o $@ $< $(BUILD)/libhr_ref.a

$(BUILD)/test_ref_mutant: test_ref.cpp hr_ref.cpp hr_ref.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -DHR_GF_POLY=0x11B -o $@ test_ref.cpp hr_ref.cpp

clean:
	rm -rf $(BUILD)
