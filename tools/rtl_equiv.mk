# Working RTL, four rotators, against release 1.5's RTL at both levels (gatesyn, eqcheck)

RTL_EQUIV_RELEASE := 7922933
RTL_EQUIV_BAD     := e6f9401
RTL_EQUIV_BUILD   := build/rtl_equiv
RTL_EQUIV_CPUS    ?= 4-7

.PHONY: rtl-equiv rtl-equiv-bad

rtl-equiv:
	@for level in kvc_part kvc_top ; do \
	  echo "rtl-equiv: $$level against commit $(RTL_EQUIV_RELEASE)" ; \
	  taskset -c $(RTL_EQUIV_CPUS) tools/rtl_equiv.sh $(RTL_EQUIV_RELEASE) $$level $(RTL_EQUIV_BUILD)/$$level || exit 1 ; \
	done

# Release 1.4's top has register map revision 2, so the check must find a difference (exit 1)
rtl-equiv-bad:
	@echo "rtl-equiv-bad: kvc_top against commit $(RTL_EQUIV_BAD), which must differ"
	@taskset -c $(RTL_EQUIV_CPUS) tools/rtl_equiv.sh $(RTL_EQUIV_BAD) kvc_top $(RTL_EQUIV_BUILD)/bad ; status=$$? ; \
	  if [ $$status -eq 1 ] ; then echo "rtl-equiv-bad: difference found, as it must be" ; \
	  else echo "rtl-equiv-bad: FAILED, exit $$status where a difference was due" ; exit 1 ; fi
