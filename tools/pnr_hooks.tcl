# Router settings beyond stock OpenROAD

puts "hooks: router effort normal"
set_effort normal
