# The base of release 1.5: release 1.4's layouts of both levels, rebuilt from the files of commit
# e6f9401 (tag v1.4), taken from this repository's history into a folder of their own. Release 1.5
# changes the routed top of this base in its metal layers (tools/eco.mk); the partition's layout and
# its sign-off serve release 1.5 unchanged.

BASE_COMMIT  := e6f94012b25506eec5bdd5856d9b7aae718917d6
BASE_DIR     := $(abspath build/base)
BASE_BUILD   := $(BASE_DIR)/build
BASE_PART    := $(BASE_BUILD)/kvc_part
BASE_TOP     := $(BASE_BUILD)/kvc_top
BASE_STAMP   := $(abspath build/base.commit)
BASE_MAKE     = $(MAKE) --no-print-directory -C $(BASE_DIR) PART_CPUS=$(PART_CPUS) PART_THREADS=$(PART_THREADS) \
                TOP_CPUS=$(TOP_CPUS) TOP_THREADS=$(TOP_THREADS)

.PHONY: base-src base base-part base-signoff-part

# The base's files, by commit. A new commit empties the folder, builds included.
base-src: $(BASE_STAMP)
$(BASE_STAMP): FORCE
	@if [ -f $@ ] && [ "$$(cat $@)" = "$(BASE_COMMIT)" ] && [ -f $(BASE_DIR)/Makefile ] ; then exit 0 ; fi ; \
	echo "base-src: release 1.4's files from commit $(BASE_COMMIT)" ; \
	git cat-file -e $(BASE_COMMIT)^{commit} || { echo "base-src: commit $(BASE_COMMIT) is not in this clone's history" ; exit 1 ; } ; \
	rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR) && \
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR) && \
	echo $(BASE_COMMIT) > $@

# Both levels to GDS with the partition's views and picture and the top's hand-off views, as
# release 1.4's make signoff builds them
base-part: base-src
	$(BASE_MAKE) part-views part-routed-picture
base: base-part
	$(BASE_MAKE) top-all

# The base partition's whole sign-off, which serves release 1.5, in the folder that the top's
# levels check reads
.PHONY: base-part-signoff base-figures
base-part-signoff: base-part
	mkdir -p build && flock build/signoff.lock signoff run signoff/kvc_part.toml -D part=build/base/build/kvc_part \
	  --out build/signoff_kvc_part

# The base top's layout figures (cells, slack by mode and corner, clocks, electrical, power, drop),
# to hold against release 1.4's sign-off (run top-30) and against the ECO's. The function and logic
# checks are left out: release 1.5's RTL is not the base's.
base-figures: base
	mkdir -p build && flock build/signoff.lock signoff run signoff/kvc_top.toml -D top=build/base/build/kvc_top \
	  --only placement,slack,clocks,electrical,power,ir --out build/signoff_kvc_top_base
