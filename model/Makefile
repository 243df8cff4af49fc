# Murphi models of the link protocol and the transmit pipeline

SHELL := /bin/bash
BUILD := ../build/model
RUMUR := rumur
CC := gcc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

.PHONY: all link pipeline clean

all: link pipeline

link: $(BUILD)/link
	@echo "model: checking link.m"
	$(BUILD)/link 2>&1 | tee $(BUILD)/link.log; exit $${PIPESTATUS[0]}

pipeline: $(BUILD)/pipeline
	@echo "model: checking pipeline.m"
	$(BUILD)/pipeline 2>&1 | tee $(BUILD)/pipeline.log; exit $${PIPESTATUS[0]}

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --colour off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD):
	mkdir -p $@

.SECONDARY:

clean:
	rm -rf $(BUILD)
