# Exception tables of doc/constraints.rst against the SDC of both levels
DOCS_CHECK := build/docs

.PHONY: check-constraints-doc check-constraints-doc-fault

check-constraints-doc:
	python3 checks/constraints_table.py --constraints constraints --doc doc/constraints.rst

# Three bad inputs, each of which must fail for its own reason: an exception with no row, a changed
# bound, and a row that names a port delay
check-constraints-doc-fault:
	rm -rf $(DOCS_CHECK) && mkdir -p $(DOCS_CHECK)

	cp -r constraints $(DOCS_CHECK)/extra
	cat tests/cases/constraints_extra_exception.sdc >> $(DOCS_CHECK)/extra/dsk_part/functional.sdc
	python3 checks/constraints_table.py --constraints $(DOCS_CHECK)/extra --doc doc/constraints.rst \
	    > $(DOCS_CHECK)/extra.log; [ $$? -eq 1 ]
	grep -q '^missing from the table: dsk_part/functional.sdc:[0-9]* set_false_path .*u_capture' \
	    $(DOCS_CHECK)/extra.log
	grep -q '^CONSTRAINTS TABLE FAIL (differences 1)' $(DOCS_CHECK)/extra.log

	cp -r constraints $(DOCS_CHECK)/bound
	sed -i 's/^set_max_delay \$$lane_sync_bound -from \$$async_inputs$$/set_max_delay 650 -from $$async_inputs/' \
	    $(DOCS_CHECK)/bound/dsk_part/functional.sdc
	! cmp -s constraints/dsk_part/functional.sdc $(DOCS_CHECK)/bound/dsk_part/functional.sdc
	python3 checks/constraints_table.py --constraints $(DOCS_CHECK)/bound --doc doc/constraints.rst \
	    > $(DOCS_CHECK)/bound.log; [ $$? -eq 1 ]
	grep -q '^row differs from the SDC at dsk_part/functional.sdc:[0-9]*: .* SDC .set_max_delay 650' \
	    $(DOCS_CHECK)/bound.log
	grep -q '^CONSTRAINTS TABLE FAIL (differences 1)' $(DOCS_CHECK)/bound.log

	cat doc/constraints.rst tests/cases/constraints_stray_row.rst > $(DOCS_CHECK)/stray.rst
	python3 checks/constraints_table.py --constraints constraints --doc $(DOCS_CHECK)/stray.rst \
	    > $(DOCS_CHECK)/stray.log; [ $$? -eq 1 ]
	grep -q '^row names no exception: dsk_part/functional.sdc:48 set_input' $(DOCS_CHECK)/stray.log
	grep -q '^CONSTRAINTS TABLE FAIL (differences 1)' $(DOCS_CHECK)/stray.log
	@echo "constraints document faults caught"
