# result_valid moved from the east edge to the west edge at the same height
/^ *PIN result_valid$/,/^ *END result_valid$/ s/RECT *[0-9.]* *\([0-9.]*\) *[0-9.]* *\([0-9.]*\) *;/RECT  0 \1 2 \2 ;/
# model_valid removed
/^ *PIN model_valid$/,/^ *END model_valid$/ d
