include flow/partition.mk
include flow/top.mk
include flow/ci.mk

.PHONY: synth-partition floorplan-partition pdn-partition partition-gpl place-partition image-partition

synth-partition: $(PARTITION_DIR)/synth.v

floorplan-partition: $(PARTITION_DIR)/floorplan.odb

pdn-partition: $(PARTITION_DIR)/pdn.odb

partition-gpl: $(PARTITION_DIR)/global_place.odb

place-partition: $(PARTITION_DIR)/place.odb

image-partition: $(PARTITION_DIR)/place.png
