# Content stamps of the flow's stages

ifndef STAMP_MK
STAMP_MK := 1

# $(call stamp,FILE,INPUTS,VERSIONS) writes the sha256 of a stage's inputs
# and the tools' versions. The file is rewritten only when that changes, so
# a file that is touched or built again with the same content runs nothing
# after it.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

endif
