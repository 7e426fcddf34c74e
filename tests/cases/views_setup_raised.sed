/^    pin("inv_data\[56\]") {/,/^    }/ {
  /timing_type : setup_rising;/,/values(/ s/values("[0-9.]*,/values("307.5,/
}
