# Equivalence of one RTL module against another commit's, at the build's LANES
# make module-equiv EQUIV_REF=COMMIT EQUIV_MODULE=fce_grad_out

.PHONY: module-equiv
module-equiv:
	@test -n "$(EQUIV_REF)" -a -n "$(EQUIV_MODULE)" || { echo "module-equiv: set EQUIV_REF and EQUIV_MODULE"; exit 1; }
	scripts/module_equiv.sh $(EQUIV_REF) $(EQUIV_MODULE) $(LANES) build/module_equiv/$(EQUIV_MODULE)_$(LANES)
