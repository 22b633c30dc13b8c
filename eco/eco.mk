# Functional ECOs on the released top
#
# An ECO is a folder eco/NAME with patches against the release's rtl/,
# model/ and tb/. The patched copy goes to build/NAME/src, where synthesis,
# the layout ECO and the sign-off configuration signoff/blackthorn_NAME.toml
# read it. The release's own files are never touched.

ECO ?= eco1
ECO_BUILD ?= build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	ls $(ECO_PATCHES) > $@
