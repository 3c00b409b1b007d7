# ---------------------------------------------------------------------------
# picture.mk : pictures of the release 1.4 change
# ---------------------------------------------------------------------------

PAUSE_ROUTED_NETS = $(PAUSE_DIR)/route/routed_nets.txt
PAUSE_SPARE_CELLS = $(PAUSE_DIR)/spare_cells.txt
PAUSE_DIE_PNG     = $(PAUSE_DIR)/pause_die.png

# The window holds every used spare, the SCHEDULE and SATURATED flops, the
# capture loads and the wiring of the rerouted nets, with 3 to 5 um around.
PAUSE_WINDOW = 138 74 186 110

PAUSE_PICTURE = $(PYTHON_EXE) flow/floorplan_picture.py --def $(PAUSE_FINAL_DEF) --sites $(SPARE_PNR)/slice_sites.tsv \
                --lef-dir $(FLOW_HOME)/platforms/asap7/lef --mark $(PAUSE_USED) --mark-label "spares used" \
                --spares $(PAUSE_SPARE_CELLS) --wires $(PAUSE_ROUTED_NETS)

.PHONY: pause-pictures

pause-pictures: doc/pause.png $(PAUSE_DIE_PNG)

$(PAUSE_SPARE_CELLS): $(PAUSE_FINAL_DEF)
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' $< > $@
	test -s $@

doc/pause.png: $(PAUSE_FINAL_DEF) $(PAUSE_USED) $(PAUSE_ROUTED_NETS) $(PAUSE_SPARE_CELLS) flow/floorplan_picture.py \
               eco/pause/picture.mk
	$(PAUSE_PICTURE) --window $(PAUSE_WINDOW) \
	  --title "genk_ae release 1.4: spares used and nets rerouted by the metal-only change" $@

# The whole die, for the build folder only
$(PAUSE_DIE_PNG): $(PAUSE_FINAL_DEF) $(PAUSE_USED) $(PAUSE_ROUTED_NETS) $(PAUSE_SPARE_CELLS) flow/floorplan_picture.py \
                  eco/pause/picture.mk
	$(PAUSE_PICTURE) --title "genk_ae release 1.4 on the spare-cell base: spares used and nets rerouted" $@
