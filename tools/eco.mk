# ECO EQUIVALENCE
# The ECO's netlist is proved against the frozen netlist, the base's routed
# one, and the same job must refute a copy of the ECO's netlist with the two
# delay-line address inverters of EQUIV_BROKEN exchanged.
ECO_EQUIV_JOB := tools/eqcheck_eco.yaml

# $(call run_eco_equivalence,FROZEN,ECO,FOLDER)
define run_eco_equivalence
rm -rf $(3)
mkdir -p $(3)/in $(3)/broken/in
cp $(1) $(3)/in/frozen.v
cp $(2) $(3)/in/eco.v
cp $(1) $(3)/broken/in/frozen.v
python3 scripts/drop_ports.py $(2) $(3)/broken/in/eco.v --top $(TOP) --swap $(foreach word,$(EQUIV_BROKEN),'$(word)')
sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    -e "s|@WALL@|$(EQUIV_WALL_S)|" $(ECO_EQUIV_JOB) > $(3)/job.yaml
cp $(3)/job.yaml $(3)/broken/
cd $$(readlink -f $(3)) || exit 1; start=$$(date +%s); \
    $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
    echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s on $(2)"; grep -h -A3 'EQUIVALENT' run.log; \
    cd broken || exit 1; start=$$(date +%s); \
    $(EQUIV) --config job.yaml > run.log 2>&1; broken=$$?; \
    echo "equivalence: exit $$broken after $$(( $$(date +%s) - start )) s on the broken copy, where 1 is due"; \
    grep -h -A3 'EQUIVALENT' run.log; \
    test $$status -eq 0 && test $$broken -eq 1 && echo "$(2) equals $(1)" > ../equivalent.txt
endef
