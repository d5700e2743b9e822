# release 1.7: the register-port handshake mended by an ECO on the routed databases of release 1.1 and of the 1 GHz
# grade, with the RTL change as a patch applied to a copy
R17_PATCH := eco/port_handshake.patch
R17_RTL_DIR ?= $(BUILD)/1.7/rtl
R17_UNIT := rtl/tsa_csr_cdc.sv
R17_RTL_FILES = $(patsubst $(R17_UNIT),$(R17_RTL_DIR)/$(notdir $(R17_UNIT)),$(RTL_FILES))

.PHONY: r17-rtl

# mended copy of the unit that the patch changes
r17-rtl: $(R17_RTL_DIR)/$(notdir $(R17_UNIT))

$(R17_RTL_DIR)/$(notdir $(R17_UNIT)): $(R17_UNIT) $(R17_PATCH)
	@mkdir -p $(@D)
	patch --quiet -p1 -o - < $(R17_PATCH) > $@.new
	@if cmp -s $(R17_UNIT) $@.new; then echo "$(R17_PATCH) changes nothing in $(R17_UNIT)"; rm $@.new; exit 1; fi
	mv $@.new $@
