# the two smoke rows build the testbench again in their copy of the tree, and run only short cases, so it
# is compiled at -O1: on a loaded machine the build and the three smoke cases took 182 and 46 s at -O1,
# 285 and 41 s at -O2 and 29 and 294 s at -O0
faults:
	TB_CXX_OPT=-O1 $(PYTHON) faults/plant.py run --jobs 4
