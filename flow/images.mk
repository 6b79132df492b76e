# pictures of the routed layout, drawn in KLayout

# Another layout can be drawn in place of the final one, such as release 1.0's:
# make routed-image ROUTED_IMAGE_DEF=... ROUTED_IMAGE=...
ROUTED_IMAGE_DEF ?= $(FINAL_DEF)
ROUTED_IMAGE ?= $(FINAL_DIR)/$(DESIGN_NAME).png
ROUTED_IMAGE_WIDTH ?= 2000

# the same layout dimmed, under the cells that the ECO added (none since release 1.2), the spare
# cells in use and the spare groups; MARKED_LIST takes one or more lists, of instance names or of
# the spare list's lines
MARKED_IMAGE ?= $(FINAL_DIR)/$(DESIGN_NAME)_marked.png
MARKED_LIST ?= $(SPARE_LIST)

IMAGE_DIR := $(FLOW_DIR)/images

# $(call draw_layout,PNG,LOG,OPTIONS)
draw_layout = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/image_layout.py -rd def_file=$(ROUTED_IMAGE_DEF) \
  -rd image_file=$(1) -rd width=$(ROUTED_IMAGE_WIDTH) -rd threads=$(THREADS) $(3) > $(2) 2>&1

.PHONY: routed-image marked-image

$(IMAGE_DIR)/routed/inputs.sha: $(ROUTED_IMAGE_DEF) FORCE
	@mkdir -p $(IMAGE_DIR)/routed && $(STAMP) $@ $(ROUTED_IMAGE_DEF) flow/image_layout.py \
	  --text '$(value draw_layout)' --text $(ROUTED_IMAGE_WIDTH)

$(ROUTED_IMAGE): $(IMAGE_DIR)/routed/inputs.sha
	@echo "picture of $(ROUTED_IMAGE_DEF), log in $(IMAGE_DIR)/routed/image.log"
	@mkdir -p $(dir $@)
	@$(call timed,$(IMAGE_DIR)/routed,$(call draw_layout,$@,$(IMAGE_DIR)/routed/image.log),$(IMAGE_DIR)/routed/image.log)
	@grep "^image_layout:" $(IMAGE_DIR)/routed/image.log

routed-image: $(ROUTED_IMAGE)

# The lists are not prerequisites: the finish stage writes them beside its DEF with no rule of
# their own. The stamp names a missing one.
$(IMAGE_DIR)/marked/inputs.sha: $(ROUTED_IMAGE_DEF) FORCE
	@test -n "$(strip $(MARKED_LIST))" || { echo "marked-image: MARKED_LIST names no list"; exit 1; }
	@mkdir -p $(IMAGE_DIR)/marked && $(STAMP) $@ $(ROUTED_IMAGE_DEF) $(MARKED_LIST) flow/image_layout.py \
	  --text '$(value draw_layout)' --text $(ROUTED_IMAGE_WIDTH)

$(MARKED_IMAGE): $(IMAGE_DIR)/marked/inputs.sha
	@echo "picture of $(ROUTED_IMAGE_DEF) with $(MARKED_LIST) marked, log in $(IMAGE_DIR)/marked/image.log"
	@mkdir -p $(dir $@)
	@$(call timed,$(IMAGE_DIR)/marked,$(call draw_layout,$@,$(IMAGE_DIR)/marked/image.log,-rd marked_list="$(MARKED_LIST)"),$(IMAGE_DIR)/marked/image.log)
	@grep "^image_layout:" $(IMAGE_DIR)/marked/image.log

marked-image: $(MARKED_IMAGE)
