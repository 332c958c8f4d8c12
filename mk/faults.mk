faults:
	$(PYTHON) faults/plant.py run --jobs 4
