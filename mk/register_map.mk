# Register map of the documents against the register blocks, with a planted wrong row

CHECKS += register_map

check-register_map:
	$(PYTHON) scripts/register_map.py --build $(BUILD)/register_map
