# Release 1.1 reference layout

# Release 1.1 is built from its own commit in a worktree under build/, so that 2.0 is compared with the layout
# that was signed off and every make signoff shows that 1.1 still builds. The worktree has a build folder of its
# own, and its make runs without this make's variables.
REFERENCE_COMMIT := f1db2a3
REFERENCE_DIR := build/ref-1.1
REFERENCE_ODB := $(REFERENCE_DIR)/build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb

.PHONY: reference

reference:
	@if ! git -C $(REFERENCE_DIR) rev-parse --git-dir >/dev/null 2>&1; then \
		echo "reference: adding a worktree of $(REFERENCE_COMMIT) at $(REFERENCE_DIR)"; \
		git worktree prune; \
		git worktree add --detach $(REFERENCE_DIR) $(REFERENCE_COMMIT) || exit 1; \
	fi
	@head=$$(git -C $(REFERENCE_DIR) rev-parse HEAD); \
	want=$$(git rev-parse $(REFERENCE_COMMIT)^{commit}); \
	test "$$head" = "$$want" || { echo "reference: $(REFERENCE_DIR) is at $$head, not $(REFERENCE_COMMIT)"; exit 1; }; \
	test -z "$$(git -C $(REFERENCE_DIR) status --porcelain --untracked-files=no)" || \
		{ echo "reference: $(REFERENCE_DIR) has local changes"; exit 1; }
	@echo "reference: building the 1.0 layout and ECO 1 at $(REFERENCE_COMMIT)"
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) -C $(REFERENCE_DIR) final eco1
	@test -f $(REFERENCE_ODB) || { echo "reference: no $(REFERENCE_ODB)"; exit 1; }
	@echo "reference: release 1.1 layout at $(REFERENCE_ODB)"
