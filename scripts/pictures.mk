# ============================================================================
# pictures.mk : routed layout picture and ECO pictures
# ============================================================================

PICTURE_PYTHON     ?= $(or $(PYTHON_EXE),python3)
LAYOUT_PICTURE_DEF ?= build/release_1.1/build/$(FLOW_DESIGN)/eco/$(FLOW_DESIGN).def
LAYOUT_PICTURE     ?= runs/shavano_mir.png
ECO_PICTURE_DEF    ?= $(LAYOUT_PICTURE_DEF)
ECO_PICTURE_LIST   ?=
ECO_PICTURE        ?= build/pictures/eco.png
ECO_PICTURE_FLAGS  ?= --zoom
PICTURE_BAD_DIR    := build/checks/pictures_bad

.PHONY: picture-layout picture-layout-bad picture-eco picture-eco-bad

picture-layout: $(LAYOUT_PICTURE_DEF)
	$(PICTURE_PYTHON) scripts/picture_layout $< $(LAYOUT_PICTURE)

# The list holds one instance or net a line (kind,name[,class]), and a name
# may be a pattern such as spare_24_*.
picture-eco: $(ECO_PICTURE_DEF)
	@test -n "$(ECO_PICTURE_LIST)" || { echo "picture-eco: give ECO_PICTURE_LIST, a CSV of instances and nets"; exit 1; }
	mkdir -p $(dir $(ECO_PICTURE))
	$(PICTURE_PYTHON) scripts/picture_eco $(ECO_PICTURE_FLAGS) $< $(ECO_PICTURE_LIST) $(ECO_PICTURE)

# The layout picture must fail on a missing DEF.
picture-layout-bad:
	mkdir -p $(PICTURE_BAD_DIR)
	! $(PICTURE_PYTHON) scripts/picture_layout $(PICTURE_BAD_DIR)/missing.def $(PICTURE_BAD_DIR)/layout.png \
	  2> $(PICTURE_BAD_DIR)/layout.txt
	grep -q 'picture_layout: FAIL: cannot read' $(PICTURE_BAD_DIR)/layout.txt
	@echo "picture-layout-bad: the missing DEF failed"

# The ECO picture must fail on a missing list and on names that the DEF does
# not hold.
picture-eco-bad: $(ECO_PICTURE_DEF)
	mkdir -p $(PICTURE_BAD_DIR)
	! $(PICTURE_PYTHON) scripts/picture_eco $< $(PICTURE_BAD_DIR)/missing.csv $(PICTURE_BAD_DIR)/eco.png \
	  2> $(PICTURE_BAD_DIR)/eco_list.txt
	grep -q 'picture_eco: FAIL: cannot read' $(PICTURE_BAD_DIR)/eco_list.txt
	printf 'kind,name\ninstance,spare_99_*\nnet,no_such_net\n' > $(PICTURE_BAD_DIR)/names.csv
	! $(PICTURE_PYTHON) scripts/picture_eco $< $(PICTURE_BAD_DIR)/names.csv $(PICTURE_BAD_DIR)/eco.png \
	  2> $(PICTURE_BAD_DIR)/eco_names.txt
	grep -q 'picture_eco: FAIL: 2 names match nothing' $(PICTURE_BAD_DIR)/eco_names.txt
	@echo "picture-eco-bad: the missing list and the unknown names failed"
