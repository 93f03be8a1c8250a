# PLATFORM COPY
PLATFORM_COPY = $(CURDIR)/build/platform/asap7

.PHONY: platform
platform: $(PLATFORM_COPY)/WITHDRAWN.txt

$(PLATFORM_COPY)/WITHDRAWN.txt: flow/platform/copy_platform.py
	python3 flow/platform/copy_platform.py --source $(FLOW_HOME)/platforms/asap7 --dest $(PLATFORM_COPY)
