.PHONY: chip
