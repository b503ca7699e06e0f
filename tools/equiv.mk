# Equivalence of the tile's last netlist with its RTL

TILE_EQUIV := $(TILE_DIR)/equiv
TILE_LAST_NETLIST ?= $(TILE_DIR)/gplace.v
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

# The scan outputs leave the reference and a copy of the netlist, and the
# scan enable is held low, so the scan flops compare as plain ones.
$(TILE_EQUIV)/pass: $(TILE_LAST_NETLIST) $(TILE_RTL) tools/equiv.yaml.in scripts/drop_ports.py
	@echo "equivalence: $(TILE_LAST_NETLIST) against the RTL"
	rm -rf $(TILE_EQUIV)
	mkdir -p $(TILE_EQUIV)/in
	$(SYNTH_REF) --top zru_tile $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		-o $(TILE_EQUIV)/in/ref.v $(TILE_RTL) > $(TILE_EQUIV)/ref.log 2>&1 \
		|| { tail -20 $(TILE_EQUIV)/ref.log; exit 1; }
	python3 scripts/drop_ports.py scan_out < $(TILE_LAST_NETLIST) > $(TILE_EQUIV)/in/netlist.v
	cp -r $(SYNTH_DIR)/zru_tile/stages $(TILE_EQUIV)/in/stages
	sed -e "s|@TOP@|zru_tile|" -e "s|@LIBS@|$(call yaml_list,$(SLOW_LIBS))|" \
		-e "s|@CLOCKS@|'clk'|" -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml.in > $(TILE_EQUIV)/job.yaml
	cd $$(realpath $(TILE_EQUIV)) && $(EQUIV) job.yaml > equiv.out 2>&1 \
		|| { tail -30 equiv.out; exit 1; }
	tail -5 $(TILE_EQUIV)/equiv.out
	touch $@
