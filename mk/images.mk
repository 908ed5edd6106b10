# ============================================================================
# images.mk - shell and route locks, shell map, multiboot flash
# ============================================================================

IMAGES_OUT := $(BUILD)/images

CHECKS += images-selftest shell-map shell-lock-check shell-routes-selftest shell-routes-device \
          flash-check
FULL   += flash shell-routes-check

.PHONY: images-selftest shell-map shell-lock shell-lock-check shell-compare flash flash-check \
        shell-routes shell-routes-selftest shell-routes-device shell-routes-check

# ----------------------------------------------------------------------------
# Shell placement lock
# ----------------------------------------------------------------------------
# flow/pnr.sh applies constraints/shell_lock.py to every image. SHELL_LOCK=
# on the make command line places without it, which is how the routed build
# for a new lock is made after the shell changes:
#   make full-pnr SHELL_LOCK=
#   make shell-lock
SHELL_LOCK_FROM ?= $(FLOW)/pnr/seed$(SEED)/routed.json

shell-lock:
	$(PYTHON) scripts/shell_lock.py $(SHELL_LOCK_FROM) constraints/shell_lock.py \
	    --shell $(FLOW)/synth/shell.json \
	    --run "make full-pnr SEED=$(SEED) SHELL_LOCK= at commit $(FLOW_BUILD_ID)"

# The lock against the current shell: the fallback image is packed, the lock
# applied, and the run ends before placement.
shell-lock-check: $(FLOW)/synth/fallback_top.stage
	@mkdir -p $(IMAGES_OUT)/lock_check
	SHELL_LOCK_CHECK=1 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(FLOW)/synth/fallback_top.json \
	    --lpf $(FLOW_LPF) --pre-place constraints/shell_lock.py --placer static --no-route --quiet \
	    --log $(IMAGES_OUT)/lock_check/nextpnr.log > $(IMAGES_OUT)/lock_check/lock.log 2>&1 \
	    || { tail -25 $(IMAGES_OUT)/lock_check/lock.log; exit 1; }
	grep "^shell_lock: .* locked" $(IMAGES_OUT)/lock_check/lock.log

# ----------------------------------------------------------------------------
# Reference switch route lock
# ----------------------------------------------------------------------------
# flow/pnr.sh binds the routes of constraints/shell_routes.py before routing.
# SHELL_ROUTES= routes without them, and SHELL_LOCK= drops both locks. The
# routes start on the locked switch LUT sites, so they are written again
# after the shell lock changes, from a routed build whose switch LUTs sit on
# the new lock's sites: the build the lock was written from, or one made with
# the new lock (make full-pnr SHELL_ROUTES=). Then:
#   make shell-routes
SHELL_ROUTES_FROM ?= $(FLOW)/pnr/seed$(SEED)

shell-routes:
	$(PYTHON) scripts/shell_routes.py $(SHELL_ROUTES_FROM)/routed.json constraints/shell_routes.py \
	    --delays $(SHELL_ROUTES_FROM)/timebase_delays.json \
	    --run "make full-pnr SEED=$(SEED) SHELL_ROUTES= at commit $(FLOW_BUILD_ID)"

# lock applied to a stand-in context, and the check on small routed netlists
shell-routes-selftest:
	$(PYTHON) tests/unit/shell_routes/test_shell_routes.py --work $(IMAGES_OUT)/shell_routes_selftest

# copy of a route lock with its first pip renamed
SHELL_ROUTES_CHANGE = $(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
    pip = re.search(r'\(\"[^\"]+\", \"([^\"]+)\"\)', text).group(1); \
    open(sys.argv[2], 'w').write(text.replace(pip, pip[:-1] + ('2' if pip[-1] == '1' else '1'), 1))"

# The lock in nextpnr itself, on a design of the switch LUTs and PLLs alone
# placed on the locked sites. Routed with the lock, the design must carry the
# locked routes. Routed with a lock whose first pip is renamed, nextpnr must
# stop before routing.
SHELL_ROUTES_DEVICE := $(IMAGES_OUT)/shell_routes_device
SHELL_ROUTES_NEXTPNR = SHELL_ROUTES_PROBE=constraints/shell_routes.py nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json $(SHELL_ROUTES_DEVICE)/probe.json --pre-place tests/unit/shell_routes/place_probe.py --placer static --threads 1

shell-routes-device:
	@rm -rf $(SHELL_ROUTES_DEVICE) && mkdir -p $(SHELL_ROUTES_DEVICE)
	TMPDIR=/tmp yosys -q -l $(SHELL_ROUTES_DEVICE)/yosys.log -p "read_verilog tests/unit/shell_routes/route_probe.v; \
	    synth_ecp5 -top route_probe -json $(SHELL_ROUTES_DEVICE)/probe.json"
	$(SHELL_ROUTES_NEXTPNR) --pre-route constraints/shell_routes.py --write $(SHELL_ROUTES_DEVICE)/routed.json \
	    --log $(SHELL_ROUTES_DEVICE)/good.log --quiet > $(SHELL_ROUTES_DEVICE)/good.out 2>&1 \
	    || { tail -25 $(SHELL_ROUTES_DEVICE)/good.out; exit 1; }
	grep "^shell_routes: .* bound locked" $(SHELL_ROUTES_DEVICE)/good.out
	$(PYTHON) scripts/check_shell_routes.py $(SHELL_ROUTES_DEVICE)/routed.json --routes constraints/shell_routes.py
	$(SHELL_ROUTES_CHANGE) constraints/shell_routes.py $(SHELL_ROUTES_DEVICE)/shell_routes_bad.py
	! $(SHELL_ROUTES_NEXTPNR) --pre-route $(SHELL_ROUTES_DEVICE)/shell_routes_bad.py \
	    --write $(SHELL_ROUTES_DEVICE)/routed_bad.json --log $(SHELL_ROUTES_DEVICE)/bad.log --quiet \
	    > $(SHELL_ROUTES_DEVICE)/bad.out 2>&1
	grep "^shell_routes: " $(SHELL_ROUTES_DEVICE)/bad.out
	grep -q "route lock does not match this design" $(SHELL_ROUTES_DEVICE)/bad.out
	@echo "shell-routes-device: PASS, locked routes kept by the router, a renamed pip stops nextpnr"

# Every routed image must carry the locked routes, bound locked. The same
# check against a lock with one pip changed must then fail on the first image.
# The images are not made here, because a stage that fails timing leaves its
# routed netlist without a stamp. A missing image fails the check.
SHELL_ROUTES_IMAGES ?= $(FLOW)/pnr/seed$(SEED) $(IMAGES_OUT)/pnr/generator_top $(IMAGES_OUT)/pnr/fallback_top
SHELL_ROUTES_BAD    := $(IMAGES_OUT)/shell_routes_bad

shell-routes-check:
	@rm -rf $(SHELL_ROUTES_BAD) && mkdir -p $(SHELL_ROUTES_BAD)
	$(foreach image,$(SHELL_ROUTES_IMAGES),$(PYTHON) scripts/check_shell_routes.py $(image)/routed.json \
	    --routes constraints/shell_routes.py --delays $(image)/timebase_delays.json &&) true
	$(SHELL_ROUTES_CHANGE) constraints/shell_routes.py $(SHELL_ROUTES_BAD)/shell_routes.py
	! $(PYTHON) scripts/check_shell_routes.py $(firstword $(SHELL_ROUTES_IMAGES))/routed.json \
	    --routes $(SHELL_ROUTES_BAD)/shell_routes.py > $(SHELL_ROUTES_BAD)/check.log 2>&1
	grep "lacks" $(SHELL_ROUTES_BAD)/check.log
	@echo "shell-routes-check: PASS, $(words $(SHELL_ROUTES_IMAGES)) images carry the locked routes, a changed pip rejected"

# placed shell sites of two routed images
SHELL_COMPARE_FIRST  ?= $(FLOW)/pnr/seed$(SEED)/routed.json
SHELL_COMPARE_SECOND ?= $(IMAGES_OUT)/pnr/fallback_top/routed.json

shell-compare:
	@mkdir -p $(IMAGES_OUT)
	$(PYTHON) scripts/shell_compare.py $(SHELL_COMPARE_FIRST) $(SHELL_COMPARE_SECOND) \
	    --list $(IMAGES_OUT)/shell_sites.txt

# ----------------------------------------------------------------------------
# Same shell in every image
# ----------------------------------------------------------------------------
# The register reads at reset run in tb-smoke, which builds both harnesses.
IMAGES_TOPS := $(FLOW_TOPS)

shell-map: $(IMAGES_TOPS:%=$(FLOW)/synth/%.stage)
	$(PYTHON) scripts/check_shell_map.py netlists --shell $(FLOW)/synth/shell.json \
	    $(foreach top,$(IMAGES_TOPS),--image $(top)=$(FLOW)/synth/$(top).json)

# lock, compare and shell map on small made-up inputs
images-selftest:
	$(PYTHON) scripts/test_images.py --work $(IMAGES_OUT)/selftest

# ----------------------------------------------------------------------------
# Place and route of the images other than passthrough
# ----------------------------------------------------------------------------
# Same flow and checks as full-pnr, with the routed files in one folder per
# image and the records under runs/ by image and seed.
IMAGES_ROUTED := generator_top fallback_top

.PHONY: $(IMAGES_ROUTED:%=images-pnr-%)

$(IMAGES_ROUTED:%=images-pnr-%): images-pnr-%: $(FLOW)/synth/%.stage
	$(call flow_pnr_image,$*,$(IMAGES_OUT)/pnr/$*,$(*:%_top=%)_seed$(SEED))

# ----------------------------------------------------------------------------
# Multiboot flash
# ----------------------------------------------------------------------------
# The first product image is loaded at power-up, the golden image when that
# load fails, and the others follow in the BOOTADDR chain. The generator
# image is the second product image. Slots are 4 MiB apart, room for one
# uncompressed LFE5U-85F bitstream (about 2.1 MB) each. ecpmulti writes the jump
# to the golden image only when a third image follows it, so a flash of two
# images is a plain chain without the jump.
FLASH_IMAGES ?= passthrough_top generator_top
FLASH_GOLDEN ?= fallback_top
FLASH_MBIT   ?= 128
FLASH_SLOTS  := 0x000000 0x400000 0x800000 0xC00000
FLASH_OUT    ?= $(IMAGES_OUT)/flash

# A bitstream given as FLASH_BIT_<image> is taken as it is, and the flash
# names it as unchecked. Every other image is placed, routed and checked
# first, so a failed check stops the flash.
routed_dir  = $(if $(filter passthrough_top,$(1)),$(FLOW)/pnr/seed$(SEED),$(IMAGES_OUT)/pnr/$(1))
routed_pnr  = $(if $(filter passthrough_top,$(1)),full-pnr,images-pnr-$(1))
flash_bit   = $(or $(FLASH_BIT_$(1)),$(call routed_dir,$(1))/image.bit)

# slot order is primary, golden, then the other product images
FLASH_ORDER   = $(firstword $(FLASH_IMAGES)) $(FLASH_GOLDEN) $(wordlist 2,$(words $(FLASH_IMAGES)),$(FLASH_IMAGES))
FLASH_BITS    = $(foreach image,$(FLASH_ORDER),$(call flash_bit,$(image)))
FLASH_USED    = $(wordlist 1,$(words $(FLASH_ORDER)),$(FLASH_SLOTS))
FLASH_PLACED  = $(join $(join $(FLASH_ORDER:%=%=),$(FLASH_BITS:%=%@)),$(FLASH_USED))
FLASH_OTHERS  = $(wordlist 3,$(words $(FLASH_PLACED)),$(FLASH_PLACED))
flash_input   = --input $(word 2,$(subst =, ,$(subst @, ,$(1)))) --address $(lastword $(subst @, ,$(1)))
FLASH_JUMP    = $(if $(word 3,$(FLASH_ORDER)),yes)

FLASH_GIVEN   = $(foreach image,$(FLASH_ORDER),$(if $(FLASH_BIT_$(image)),$(image)))
FLASH_CHECKED = $(foreach image,$(filter-out $(FLASH_GIVEN),$(FLASH_ORDER)),$(call routed_pnr,$(image)))

flash: $(FLASH_CHECKED)
	@mkdir -p $(FLASH_OUT)
	@$(foreach image,$(FLASH_GIVEN),echo "flash: $(image) from $(FLASH_BIT_$(image)), routed checks not run";) true
	@test $(words $(FLASH_ORDER)) -le $(words $(FLASH_SLOTS)) || { echo "flash: more images than slots"; exit 1; }
	ecpmulti --flashsize $(FLASH_MBIT) \
	    --input $(word 1,$(FLASH_BITS)) \
	    $(if $(FLASH_JUMP),--golden $(word 2,$(FLASH_BITS)) --goldenaddr $(word 2,$(FLASH_SLOTS)), \
	        $(call flash_input,$(word 2,$(FLASH_PLACED)))) \
	    $(foreach item,$(FLASH_OTHERS),$(call flash_input,$(item))) \
	    --output $(FLASH_OUT)/flash.bin > $(FLASH_OUT)/ecpmulti.log 2>&1 \
	    || { tail -5 $(FLASH_OUT)/ecpmulti.log; exit 1; }
	$(PYTHON) scripts/check_flash.py $(FLASH_OUT)/flash.bin --flash-mbit $(FLASH_MBIT) \
	    $(if $(FLASH_JUMP),--golden $(FLASH_GOLDEN)) --work $(FLASH_OUT)/check $(FLASH_PLACED:%=--image %)

# The same recipe on three empty-design bitstreams told apart by USERCODE,
# then a flash whose jump points elsewhere and a slot list in the wrong
# order, which the layout check must reject.
FLASH_TEST := $(IMAGES_OUT)/flash_test
FLASH_TEST_SLOTS = --image first=$(FLASH_TEST)/first.bit@0x000000 --image golden=$(FLASH_TEST)/golden.bit@0x400000 \
                   --image second=$(FLASH_TEST)/second.bit@0x800000

flash-check:
	@rm -rf $(FLASH_TEST) && mkdir -p $(FLASH_TEST)
	printf '.device LFE5U-85F\n' > $(FLASH_TEST)/empty.config
	ecppack --compress --usercode 1397817425 --input $(FLASH_TEST)/empty.config --bit $(FLASH_TEST)/first.bit
	ecppack --compress --usercode 1397817426 --input $(FLASH_TEST)/empty.config --bit $(FLASH_TEST)/golden.bit
	ecppack --compress --usercode 1397817427 --input $(FLASH_TEST)/empty.config --bit $(FLASH_TEST)/second.bit
	$(MAKE) --no-print-directory flash FLASH_OUT=$(FLASH_TEST)/good FLASH_IMAGES="first second" \
	    FLASH_GOLDEN=golden FLASH_BIT_first=$(FLASH_TEST)/first.bit FLASH_BIT_golden=$(FLASH_TEST)/golden.bit \
	    FLASH_BIT_second=$(FLASH_TEST)/second.bit
	$(PYTHON) -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); \
	    data[data.rindex(bytes([0x7E, 0, 0, 0])) + 5] ^= 0x80; open(sys.argv[2], 'wb').write(data)" \
	    $(FLASH_TEST)/good/flash.bin $(FLASH_TEST)/bad_jump.bin
	! $(PYTHON) scripts/check_flash.py $(FLASH_TEST)/bad_jump.bin --flash-mbit $(FLASH_MBIT) --golden golden \
	    --work $(FLASH_TEST)/good/check $(FLASH_TEST_SLOTS) > $(FLASH_TEST)/bad_jump.log 2>&1
	grep -q "jump at 0xffff00 goes to 0xc00000" $(FLASH_TEST)/bad_jump.log
	! $(PYTHON) scripts/check_flash.py $(FLASH_TEST)/good/flash.bin --flash-mbit $(FLASH_MBIT) --golden golden \
	    --work $(FLASH_TEST)/good/check --image first=$(FLASH_TEST)/first.bit@0x000000 \
	    --image golden=$(FLASH_TEST)/second.bit@0x400000 --image second=$(FLASH_TEST)/golden.bit@0x800000 \
	    > $(FLASH_TEST)/bad_order.log 2>&1
	grep -q "slot 0x400000 does not hold" $(FLASH_TEST)/bad_order.log
	@echo "flash-check: PASS, good flash accepted, wrong jump and wrong slot order rejected"
