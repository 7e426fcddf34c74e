/^    pin("inv_data\[56\]") {/,/^    }/ {
  /timing_type : hold_rising;/,/values(/ s/values("[0-9.]*,/values("104.5,/
}
