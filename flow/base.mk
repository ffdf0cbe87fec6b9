# BASE LAYOUT OF RELEASE 1.3
# Release 1.3 changes the routed release 1.2 top in metal only, so the top's
# layout in build/bicske_dds is built from the RTL of the release commit,
# taken from git, while the RTL of the tree goes to the ECO (flow/eco.mk).
# The tile's RTL is the same in both.
BASE_COMMIT := e56303e
BASE_SOURCES := $(BUILD)/base
base_sources = cd $(ROOT) && python3 flow/base_sources.py --commit $(BASE_COMMIT) --design bicske_dds \
    --folder $(BASE_SOURCES)

# The file names are known before the files are written, so that the
# synthesis key can list them. Writing leaves a file untouched unless its
# content moved. From release 1.4 on the top is built again from the tree's
# RTL, and TOP_RTL=base builds the release 1.2 top that the ECO starts from.
TOP_RTL ?= tree
ifeq ($(TOP_RTL),base)
bicske_dds_SYNTH_RTL := $(shell $(base_sources) --list)
bicske_dds_SYNTH_SOURCES := base-sources
endif

.PHONY: base-sources
base-sources:
	@$(base_sources) --write

# IDENTITY WITH THE RECORD RUN
# The rebuilt final DEFs of both levels must equal those of the release 1.2
# record run byte for byte.
BASE_CHECKSUMS := $(ROOT)/flow/base.sha256

.PHONY: check-base-identical
check-base-identical:
	@cd $(BUILD) && sha256sum --check --strict $(BASE_CHECKSUMS) \
	    || { echo "check-base-identical: FAIL, the layout in $(BUILD) is not that of release 1.2 ($(BASE_COMMIT))"; exit 1; }
	@echo "check-base-identical: PASS"
