# planted faults: the table is drawn by faults-draw and committed before any run
PYTHON ?= python3

.PHONY: faults faults-draw
faults:
	$(PYTHON) tests/faults/run.py

faults-draw:
	$(PYTHON) tests/faults/draw.py
