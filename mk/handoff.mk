# ----------------------------------------------------------------------------
# handoff.mk: hand-off folder of every level
# ----------------------------------------------------------------------------

ifndef LEVEL

HANDOFF_SOURCE      ?= $(BUILD)
HANDOFF_DIR         ?= $(BUILD)/handoff
HANDOFF_LEVELS      ?= $(LEVELS)

# Files of a level, with LEVEL for its name
HANDOFF_FILES       := final.gds LEVEL.lef LEVEL_slow.lib LEVEL_typical.lib LEVEL_fast.lib \
                       final.v final.spef LEVEL.budget LEVEL.latency
HANDOFF_CONSTRAINTS := constraints/LEVEL.func.sdc constraints/LEVEL.shift.sdc

# The same lists for the shell loops' $level
handoff_names        = $(subst LEVEL,$${level},$(HANDOFF_FILES))
handoff_files        = $(addprefix $(HANDOFF_SOURCE)/$${level}/,$(handoff_names))
handoff_constraints  = $(subst LEVEL,$${level},$(HANDOFF_CONSTRAINTS))

# ----------------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------------
.PHONY: handoff handoff-builds handoff-copy handoff-copy-cases
handoff: handoff-builds
	@$(MAKE) --no-print-directory handoff-copy

# The partitions come first, because the top reads their views and GDS. A
# stage runs again only when the content of its inputs has changed.
handoff-builds:
	@$(MAKE) --no-print-directory level-bwt_pass level-bwt_frame
	@$(MAKE) --no-print-directory level-bwt_top
	@$(MAKE) --no-print-directory handoff-bwt_pass handoff-bwt_frame handoff-bwt_top

# Every file is checked before any is copied, and a level's folder appears
# only once its copy and manifest are complete. A file that the constraints
# source from the repository is copied under its own path. One from an
# installed tool stays out and is named in the manifest.
handoff-copy:
	@missing=0; \
	require() { \
	  if [ ! -e "$$1" ]; then echo "handoff: FAIL $$1 does not exist$$2"; missing=1; \
	  elif [ ! -s "$$1" ]; then echo "handoff: FAIL $$1 is empty$$2"; missing=1; fi; \
	}; \
	sourced() { sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:];]\{1,\}\).*/\1/p' "$$@" | sort -u; }; \
	entry() { printf "  %-32s %11s  %s\n" "$$1" "$$(stat -L -c %s "$$2")" "$$(sha256sum < "$$2" | cut -c 1-64)"; }; \
	\
	for level in $(HANDOFF_LEVELS); do \
	  for file in $(handoff_files) $(handoff_constraints); do require "$$file"; done; \
	done; \
	test $$missing -eq 0; \
	for level in $(HANDOFF_LEVELS); do \
	  for file in $$(sourced $(handoff_constraints)); do require "$$file" ", sourced by the constraints of $$level"; done; \
	done; \
	test $$missing -eq 0; \
	\
	commit=$$(git rev-parse HEAD) || { echo "handoff: FAIL no commit to record"; exit 1; }; \
	changes=$$(git status --porcelain); \
	for level in $(HANDOFF_LEVELS); do \
	  folder=$(HANDOFF_DIR)/$$level; \
	  partial=$$folder.partial; \
	  rm -rf "$$folder" "$$partial"; \
	  mkdir -p "$$partial/constraints"; \
	  cp $(handoff_files) "$$partial/"; \
	  cp $(handoff_constraints) "$$partial/constraints/"; \
	  names="$(handoff_names) $(handoff_constraints)"; \
	  outside=""; \
	  for file in $$(sourced $(handoff_constraints)); do \
	    case "$$file" in \
	      /*) outside="$$outside $$file" ;; \
	      *) mkdir -p "$$partial/$$(dirname "$$file")"; cp "$$file" "$$partial/$$file"; names="$$names $$file" ;; \
	    esac; \
	  done; \
	  { \
	    echo "# $$level.manifest: hand-off files of $$level, written by mk/handoff.mk"; \
	    if [ -z "$$changes" ]; then echo "# Collected at commit $$commit, tree clean"; \
	    else echo "# Collected at commit $$commit, tree not clean (changes listed last)"; fi; \
	    printf "# %-32s %11s  %s\n" file bytes sha256; \
	    for name in $$names; do entry "$$name" "$$partial/$$name"; done; \
	    if [ -n "$$outside" ]; then \
	      echo "# Sourced by the constraints from an installed tool, not included"; \
	      for file in $$outside; do entry "$$file" "$$file"; done; \
	    fi; \
	    if [ -n "$$changes" ]; then \
	      echo "# Local changes"; \
	      echo "$$changes" | sed 's/^/#   /'; \
	    fi; \
	  } > "$$partial/$$level.manifest"; \
	  mv "$$partial" "$$folder"; \
	  echo "handoff: $$level, $$(echo $$names | wc -w) files and the manifest in $$folder"; \
	done

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A scratch build folder of the pass holds every file but final.gds, each a
# line of text. The copy must name the GDS alone and write nothing.
HANDOFF_CASE_DIR    := $(BUILD)/handoff_cases

handoff-copy-cases:
	@rm -rf $(HANDOFF_CASE_DIR)
	@mkdir -p $(HANDOFF_CASE_DIR)/build/bwt_pass
	@for name in $(filter-out final.gds,$(subst LEVEL,bwt_pass,$(HANDOFF_FILES))); do \
	  echo "stand-in for $$name" > $(HANDOFF_CASE_DIR)/build/bwt_pass/$$name; \
	done
	@! $(MAKE) --no-print-directory HANDOFF_SOURCE=$(HANDOFF_CASE_DIR)/build HANDOFF_DIR=$(HANDOFF_CASE_DIR)/handoff \
	  HANDOFF_LEVELS=bwt_pass handoff-copy > $(HANDOFF_CASE_DIR)/missing_gds.log 2>&1
	@grep -q "^handoff: FAIL $(HANDOFF_CASE_DIR)/build/bwt_pass/final.gds does not exist$$" $(HANDOFF_CASE_DIR)/missing_gds.log
	@test "$$(grep -c "^handoff: FAIL" $(HANDOFF_CASE_DIR)/missing_gds.log)" -eq 1
	@test ! -e $(HANDOFF_CASE_DIR)/handoff
	@echo "handoff-copy-cases: the missing GDS fails the copy before it writes, as it must"

endif
