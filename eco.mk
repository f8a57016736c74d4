# Release 1.4: the short core reset fix, as a patch on a copy of the released RTL

# Patched copy of the RTL, the same for both grades. The reference model does not change.
ECO_PATCH := eco/release_1_4.patch
ECO_SOURCE := build/eco/source
ECO_SOURCE_KEY := $(call key,$(ECO_PATCH) $(wildcard rtl/*.sv),eco source)

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/$(ECO_SOURCE_KEY).done
$(ECO_SOURCE)/$(ECO_SOURCE_KEY).done:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	patch --no-backup-if-mismatch -d $(ECO_SOURCE) -p1 < $(ECO_PATCH)
	touch $@
