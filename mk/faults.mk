faults:
	$(PYTHON) faults/plant.py run
