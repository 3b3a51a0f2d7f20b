# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
LEC_WALL_S := 600
LEC_CLOCKS := $(shell python3 -c 'import json; print(", ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

lec_comma := ,
lec_empty :=
lec_space := $(lec_empty) $(lec_empty)

# reference without the scan outputs, which the RTL ties low
LEC_REFERENCE = $(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(FLOW_LIBS)) --remove-port scan_out \
	--findings $(LEC_IN)/findings.txt -o $(LEC_IN)/ref.v $(RTL_FILES)

LEC_JOB = sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBERTY@|$(subst $(lec_space),$(lec_comma) ,$(strip $(FLOW_LIBS)))|' \
	-e 's|@CLOCKS@|$(LEC_CLOCKS)|' -e 's|@WALL@|$(LEC_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	tools/lec_job.yaml.in > $(LEC_WORK)/job.yaml

# Only exit 0 is a proof. Exit 2 is no answer, which fails as well.
LEC_RUN = cd $(LEC_WORK) && $(LEC) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log eqcheck.log | tail -n 1; \
	if [ $$status -ne 0 ]; then tail -n 20 run.log; echo "lec: exit $$status"; fi; exit $$status
