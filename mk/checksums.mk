# STAGE CHECKSUMS
# The md5 of every stage database of both levels and of the late change, so that a rebuild on another
# machine can be compared stage by stage with a release record.
.PHONY: checksums
checksums:
	@cd $(BUILD) && ls ppm_fold/*.odb ppm_sync/*.odb eco_layout/*.odb > /dev/null && \
		md5sum ppm_fold/*.odb ppm_fold/final.gds ppm_sync/*.odb ppm_sync/final.gds eco_layout/*.odb \
		eco_layout/final.gds ppm_sync_eco/final.gds | tee checksums.txt
