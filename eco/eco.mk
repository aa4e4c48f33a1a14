# Release 1.2 metal-only ECO on the release 1.1 databases

ECO_SOURCE = build/eco/src

.PHONY: eco-source

# Copy of the frozen sources with the ECO's patches applied in name order. rsync -c leaves files whose
# content is unchanged as they are, so a stage that hashes them repeats only when a patch changes.
eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r rtl model tb tests $(ECO_SOURCE).new/
	for patch in $(sort $(wildcard eco/*.patch)); do \
	  patch -p1 --no-backup-if-mismatch --quiet --forward -d $(ECO_SOURCE).new < $$patch; \
	done
	mkdir -p $(ECO_SOURCE)
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new
